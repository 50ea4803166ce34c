# Timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

read_physical
load_stage $build_dir/5_1_global.odb
estimate_parasitics -placement

# Repair slew, capacitance and fanout. The test enables are freed for this, because
# repair_design leaves nets under case analysis alone and scan_en reaches every flop.
# The clock nets are held, so that the tree builder starts from the clock pins.
set test_ports [get_ports $test_enables]
unset_case_analysis $test_ports
set clock_nets [get_nets $clock_ports]
set_dont_touch $clock_nets
repair_design -verbose
unset_dont_touch $clock_nets
set_case_analysis 0 $test_ports

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Repair the slews that sizing for setup left behind
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Legalize the placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name [report_file 5_2_placement_violations.rpt]} message]} {
  error "place: placement is not legal, $message"
}

# Connect the supply pins of new cells and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# Report the worst setup slack per clock
set report [open [report_file 5_2_place_timing.rpt] w]
puts $report "Setup at SS, 5% OCV, placement parasitics"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $paths] == 0} {
    puts $report [format "%-10s no constrained path" $name]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-10s worst_setup_slack_ps %.1f" $name $slack]
}
puts $report [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 >> [report_file 5_2_place_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_2_place_drv.rpt]

# Report the utilization of the core by cells, taps and macros
set core [[block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set used_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  incr cell_count
}
set report [open [report_file 5_2_place_area.rpt] w]
puts $report [format "instances %d" $cell_count]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
close $report

write_verilog $build_dir/5_2_place.v
write_stage 5_2_place
