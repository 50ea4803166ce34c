# Detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

set ::clock_tree_built 1
read_physical
load_stage $build_dir/7_groute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_guides $build_dir/7_groute.guide

# Route with a fixed seed and thread count, so that a run repeats exactly. A
# level whose last ECO session always routes it again stops after the
# router's first passes: this route only gives the ECO its parasitics.
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
detailed_route \
  -output_drc [report_file 8_route_drc.rpt] -droute_end_iter $route_end_iter -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after $route_end_iter detailed routing passes at most"

# Check the antennas. Routing completeness is checked by the next stage on the
# database as written, because design_is_routed reports open nets in the
# router's own session.
check_antennas -report_file [report_file 8_route_antennas.rpt]
write_stage 8_route

# Extract after writing, since extraction rewrites the wires, and leave the
# SPEF for the ECO sessions, which must not extract before they reroute
extract_routed $build_dir/8_route.spef
report_stage_timing 8_route "Routed: extracted parasitics, propagated clocks"
