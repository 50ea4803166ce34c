# Hold repair at one corner, on placement parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

set corner $::env(TXHM_CORNER)
set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
load_stage $build_dir/$stage_in.odb $corner
estimate_parasitics -placement

# Repair hold with the scan enable free, so that the shift paths into SI and
# SE pins are repaired too
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable

# Recover setup at the slow corner without taking out hold buffers
if {$corner eq "ss"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
detailed_placement
if {[catch {check_placement -verbose -report_file_name [report_file ${stage_out}_placement_violations.rpt]} message]} {
  error "hold: placement is not legal, $message"
}
global_connect
estimate_parasitics -placement
report_stage_timing $stage_out "After hold repair at $corner: placement parasitics, propagated clocks"
write_stage $stage_out
