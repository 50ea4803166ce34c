# Deliberately bad partition floorplan

# Move a write-back pin to the west edge
place_pin -pin_name wb_valid -layer M4 -location {0.096 60.0} -pin_size {0.192 0.024} -force_to_die_boundary

# Allow signals on M7
[ord::get_db_block] setMaxRoutingLayer 7

# Feed a second flop from the head of chain 0
set scan_in_net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne $scan_in_net} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $scan_in_net
    break
  }
}
