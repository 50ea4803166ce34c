# Timing ECO on the routed database, at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set corner $::env(TXHM_CORNER)
set mode $::env(TXHM_MODE)
set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
load_stage $build_dir/$stage_in.odb $corner

# Time with the parasitics written when the database was routed. Extraction
# in this session would rewrite every wire without the router's patches, so a
# database written after it needs a new route. The nets that earlier sessions
# changed and left unrouted are timed on placement estimates.
set carried [read_net_list $build_dir/$stage_in.eco_nets]
check_routed_except $carried
read_routed_parasitics $build_dir/$stage_in.spef $carried
report_stage_timing ${stage_out}_before "Before the ECO in $mode mode at $corner: extracted parasitics, placement estimates on [llength $carried] changed nets, propagated clocks"

# End the session. Every session but a level's last leaves the nets it and the
# earlier sessions changed unrouted, with the routed SPEF for the rest, so
# that the level is routed once; the last session (TXHM_ECO_ROUTE) routes the
# block when any net was changed.
set last_session [expr {[info exists ::env(TXHM_ECO_ROUTE)] && $::env(TXHM_ECO_ROUTE)}]
proc finish_session {nets swaps} {
  global build_dir stage_in stage_out last_session mode corner
  if {[llength $nets] == 0 && $swaps == 0} {
    pass_on_unchanged $stage_in $stage_out
    return
  }
  if {!$last_session || [llength $nets] == 0} {
    pass_on_changed $stage_in $stage_out $nets
    read_routed_parasitics $build_dir/$stage_out.spef $nets
    report_stage_timing $stage_out "After the ECO in $mode mode at $corner: extracted parasitics, placement estimates on [llength $nets] changed nets, propagated clocks"
    return
  }
  reroute_and_write $stage_out "Routed, after the ECO in $mode mode at $corner: extracted parasitics, propagated clocks"
}

# Skip the round when setup and hold are met at this corner, the shift paths
# from the scan enable included
if {$mode eq "func"} {
  free_scan_enable
}
check_register_clocks
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $drv_count]
if {$setup_slack >= 0 && $hold_slack >= 0 && $drv_count == 0} {
  puts "eco: nothing to repair"
  finish_session $carried 0
  exit
}

# Slow the failing hold paths in func mode by threshold swaps first, which
# need no new route: the flavors of a cell share their pins, so its wires and
# their parasitics stay valid. A cell is swapped only while its paths keep 100
# ps of setup slack at this corner, and the session at SS times setup again.
set eco_swap_guard 100.0
set swaps 0
if {$mode eq "func" && $setup_slack >= 0 && $drv_count == 0} {
  set swaps [swap_hold_cells $eco_hold_margin $eco_swap_guard]
  set hold_slack [sta::worst_slack_cmd min]
  set setup_slack [sta::worst_slack_cmd max]
  puts [format "eco: %d cells slowed, worst setup %.1f ps, worst hold %.1f ps" $swaps \
    [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
  if {$swaps > 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    hold_scan_enable
    finish_session $carried $swaps
    exit
  }
  # After the swaps, repair_timing stopped on the estimator's state (EST-0104
  # on r25's top). The swapped cells keep their pins, so the parasitics are
  # read again as at the start.
  if {$swaps > 0} {
    read_routed_parasitics $build_dir/$stage_in.spef $carried
  }
}

# Note the netlist to find the changed nets later
set before [note_netlist]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Repair setup, then hold, with the scan enable free as in the earlier stages
if {$drv_count > 0} {
  repair_design
}
if {$corner eq "ss" && $mode eq "func"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin
if {$mode eq "func"} {
  hold_scan_enable
}

# Legalize the new and resized cells only. A session whose repairs changed
# nothing passes the database on as it came, since a slew violation that
# repair_design cannot mend would otherwise cost a route.
legalize_changed_cells $before
set own {}
foreach name [changed_nets $before] {
  if {$name ni $carried} {
    lappend own $name
  }
}
set nets [lsort -unique [concat $carried $own]]
puts "eco: [llength $own] nets changed in this session, [llength $nets] with the earlier sessions'"
finish_session $nets $swaps
