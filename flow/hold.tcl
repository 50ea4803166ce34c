# Hold repair at one corner, on placement parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

set corner $::env(TXHM_CORNER)
set mode $::env(TXHM_MODE)
set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
load_stage $build_dir/$stage_in.odb $corner
estimate_parasitics -placement

# Repair hold with the scan enable free, so that the shift paths into SI and
# SE pins are repaired too. The shift constraints leave it free themselves.
if {$mode eq "func"} {
  free_scan_enable
}
check_register_clocks

# Repair the scan hops to a smaller margin than the rest. A direct QN to SI hop
# has about 14 ps of hold slack at FF with no skew, so the full margin gave
# nearly every hop a buffer: two thirds of the hold buffers at both levels,
# 95% of them on hops that already met hold. The hops are cut from the first
# repair only, and the cut is taken out again before the second.
set scan_pins [scan_hop_pins]
puts "hold: [llength $scan_pins] scan hop pins"
set_false_path -hold -to $scan_pins
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $scan_pins
repair_timing -hold -hold_margin $scan_hold_margin

# Repair the paths from the scan inputs to a wider margin (closure_common.tcl)
repair_scan_in_hold $scan_in_hold_margin

if {$mode eq "func"} {
  hold_scan_enable
}

# Recover setup at the slow corner without taking out hold buffers
if {$corner eq "ss" && $mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
detailed_placement
if {[catch {check_placement -verbose -report_file_name [report_file ${stage_out}_placement_violations.rpt]} message]} {
  error "hold: placement is not legal, $message"
}
global_connect
estimate_parasitics -placement
report_stage_timing $stage_out "After hold repair in $mode mode at $corner: placement parasitics, propagated clocks"
write_stage $stage_out
