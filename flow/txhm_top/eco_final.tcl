# Last top ECO round: clock reach, shift hold and the one reroute

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. closure_common.tcl]
source [file join [file dirname [info script]] .. eco_route.tcl]

set corner $::env(TXHM_CORNER)
set mode $::env(TXHM_MODE)
set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
load_stage $build_dir/$stage_in.odb $corner

# Read the nets that earlier sessions changed and left unrouted
set carried [read_net_list $build_dir/$stage_in.eco_nets]
check_routed_except $carried
read_routed_parasitics $build_dir/$stage_in.spef $carried
report_stage_timing ${stage_out}_before "Before the ECO in $mode mode at $corner: extracted parasitics, placement estimates on [llength $carried] changed nets, propagated clocks"

# Note the netlist to find the changed nets later
set before [note_netlist]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Mend the register clock pins with a slow edge, then repair hold to wider
# margins than the earlier rounds: rerouting after r17's shift round at FF
# moved the shift hold slack by up to 15 ps.
set eco_clock_slew_limit 50.0
set eco_clock_reach_um 60.0
set eco_clock_reach_buffer BUFx4_ASAP7_75t_L
source [file join [file dirname [info script]] eco_clock_reach.tcl]
set eco_hold_margin 15
set eco_scan_hold_margin 10

# Time the new clock nets on placement estimates, not on none
if {$eco_netlist_changed} {
  read_routed_parasitics $build_dir/$stage_in.spef [concat $carried [changed_nets $before]]
}

# Skip the repairs when setup and hold are met at this corner, the shift
# paths from the scan enable included
if {$mode eq "func"} {
  free_scan_enable
}
check_register_clocks
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $drv_count]
if {$setup_slack < 0 || $hold_slack < 0 || $drv_count > 0} {
  # Repair setup, then hold, with the scan enable free as in the earlier stages
  if {$drv_count > 0} {
    repair_design
  }
  if {$corner eq "ss" && $mode eq "func"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
  }

  # Repair the scan hops to a smaller margin than the rest, as at the tree
  set scan_pins [scan_hop_pins]
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $eco_hold_margin
  unset_path_exceptions -hold -to $scan_pins
  repair_timing -hold -hold_margin $eco_scan_hold_margin
}
# The scan-input paths to a wider margin, whatever the other paths need
repair_scan_in_hold $scan_in_hold_margin
if {$mode eq "func"} {
  hold_scan_enable
}

# Keep the routed database when no session changed anything, unless the
# level's first detailed route stopped early and must be routed again
legalize_changed_cells $before
set nets [lsort -unique [concat $carried [changed_nets $before]]]
puts "eco: [llength $nets] changed nets, [llength $carried] of them from earlier sessions"
if {[llength $nets] == 0 && !$eco_route_always} {
  puts "eco: nothing changed"
  pass_on_unchanged $stage_in $stage_out
  exit
}
read_routed_parasitics $build_dir/$stage_in.spef $nets
report_stage_timing ${stage_out}_placed "Repaired in $mode mode at $corner, before the reroute: extracted parasitics, placement estimates on the changed nets, propagated clocks"

# Reroute once for every ECO session, and write the database before
# extraction
reroute_and_write $stage_out "Routed, after the ECO in $mode mode at $corner: extracted parasitics, propagated clocks"
