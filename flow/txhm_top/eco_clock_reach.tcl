# Register clock pins with a slow edge

# Mend each register clock pin whose slew at this corner is over the limit.
# A pin far from its driver gets a buffer of its own beside it, and a leaf
# buffer that drives slow pins nearby is made stronger. In r17 the port
# register g_part[2].u_port/chan_wb_ready sat 79 um from its level-4 driver
# (74 ps at TT against 60), and clkbuf_leaf_14, a BUFx8 with 22 loads, gave
# six registers 61 to 66 ps.
set reach_limit [to_dbu $eco_clock_reach_um]
set reach_master [[ord::get_db] findMaster $eco_clock_reach_buffer]
set leaf_master [[ord::get_db] findMaster $eco_clock_leaf_buffer]
set buffered 0
set resized {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
  if {$slew <= $eco_clock_slew_limit} {
    continue
  }
  set net [$clock_pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    puts [format "eco: %s/CLK at %.1f ps has no clock buffer to mend" [$inst getName] $slew]
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]

  # Buffer a far pin at the register
  if {$distance > $reach_limit} {
    incr buffered
    set buffer [odb::dbInst_create [block] $reach_master clkbuf_reach_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] clknet_reach_$buffered]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    puts [format "eco: buffered %s/CLK at %.1f ps, %.1f um from %s" [$inst getName] $slew [to_um $distance] [$driver getName]]
    continue
  }

  # Strengthen a near leaf
  if {[dict exists $resized [$driver getName]]} {
    continue
  }
  if {[[$driver getMaster] getName] ne [$leaf_master getName]} {
    puts [format "eco: %s from %s to %s for %s/CLK at %.1f ps" [$driver getName] \
      [[$driver getMaster] getName] [$leaf_master getName] [$inst getName] $slew]
    $driver swapMaster $leaf_master
  }
  dict set resized [$driver getName] 1
}
if {$buffered + [dict size $resized] > 50} {
  error "eco: [expr {$buffered + [dict size $resized]}] clock buffers to mend, more than a stray few"
}
set eco_netlist_changed [expr {$buffered + [dict size $resized] > 0}]
