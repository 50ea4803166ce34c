# Global routing and repair on its parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

set ::clock_tree_built 1
read_physical
load_stage $build_dir/6_cts.odb

# Route on the level's layers, clocks on M4 and above
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file 7_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 7_groute_before_repair "Global route, before repair: global-route parasitics, propagated clocks"

# Repair slew and setup on global-route parasitics, rerouting only the nets
# that moved. Hold waits for the extracted parasitics of the routed database.
# The margins cover the rise from global-route to extracted parasitics, which
# left four pins 1 to 9 ps over the 320 ps slew limit at SS. A level may also
# cap the wire length, for long nets whose detailed route can detour.
if {![info exists drv_max_wire_length]} {
  set drv_max_wire_length {}
}
set wire_option [expr {$drv_max_wire_length eq "" ? {} : [list -max_wire_length $drv_max_wire_length]}]
set test_ports [get_ports $test_enables]
unset_case_analysis $test_ports
repair_design -slew_margin $drv_margin -cap_margin $drv_margin {*}$wire_option
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 7_groute_congestion_repair.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 7_groute_congestion_repair.rpt]
if {[catch {check_placement -verbose -report_file_name [report_file 7_groute_placement_violations.rpt]} message]} {
  error "groute: placement is not legal, $message"
}

# Connect the supplies of new cells and report
global_connect
estimate_parasitics -global_routing
report_stage_timing 7_groute "Global route after repair: global-route parasitics, propagated clocks"
write_guides $build_dir/7_groute.guide
write_stage 7_groute
