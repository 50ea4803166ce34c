# Fill and hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

set ::clock_tree_built 1
read_physical
set stage_in [expr {[info exists ::env(TXHM_STAGE_IN)] ? $::env(TXHM_STAGE_IN) : "9_eco"}]
load_stage $build_dir/$stage_in.odb

# Fill the empty sites and connect the fill
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name [report_file 10_final_placement_violations.rpt]} message]} {
  error "final: placement is not legal, $message"
}
if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}

# Write the database and the DEF before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $netlist_physical_cells $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $netlist_physical_cells $final_dir/${design}_pg.v
file copy -force $sdc_file $final_dir/$design.sdc
puts "final: wrote $final_dir"

# Time with the routed parasitics
extract_routed $final_dir/$design.spef
report_stage_timing 10_final "Final: extracted parasitics, propagated clocks"
report_clock_skew -digits 1 > [report_file 10_final_skew.rpt]
report_clock_latency -digits 1 >> [report_file 10_final_skew.rpt]

# Report the utilization of the core by cells, taps and macros, fill left out
set core [[block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set used_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  incr cell_count
}
set report [open [report_file 10_final_area.rpt] w]
puts $report [format "instances %d" $cell_count]
puts $report [format "core_width_um %.3f" [to_um [$core dx]]]
puts $report [format "core_height_um %.3f" [to_um [$core dy]]]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
close $report

# Keep the filled database as the stage's own too
file copy -force $final_dir/$design.odb $build_dir/10_final.odb
