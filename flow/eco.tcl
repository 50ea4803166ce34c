# Timing ECO on the routed database, at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

set corner $::env(TXHM_CORNER)
set mode $::env(TXHM_MODE)
set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
load_stage $build_dir/$stage_in.odb $corner
if {![design_is_routed -verbose]} {
  error "eco: $stage_in has unrouted nets"
}

# Time with the parasitics written when the database was routed. Extraction
# in this session would rewrite every wire without the router's patches, so a
# database written after it needs a new route.
set routed_spef $build_dir/$stage_in.spef
set extracted [expr {![file exists $routed_spef]}]
if {$extracted} {
  extract_routed $build_dir/${stage_out}_before.spef
} else {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $routed_spef
  }
  puts "flow: read $routed_spef"
}
report_stage_timing ${stage_out}_before "Routed, before the ECO in $mode mode at $corner: extracted parasitics, propagated clocks"

# Skip the round when setup and hold are met at this corner, the shift paths
# from the scan enable included, and in shift mode the registers behind the
# clock gates
if {$mode eq "func"} {
  free_scan_enable
} else {
  free_gate_test_enables
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $drv_count]
proc pass_on_parasitics {} {
  global build_dir stage_in stage_out routed_spef extracted
  if {!$extracted} {
    file copy -force $routed_spef $build_dir/$stage_out.spef
  }
}
if {$setup_slack >= 0 && $hold_slack >= 0 && $drv_count == 0} {
  puts "eco: nothing to repair"
  file copy -force $build_dir/$stage_in.odb $build_dir/$stage_out.odb
  pass_on_parasitics
  exit
}

# Slow the failing hold paths in func mode by threshold swaps first, which
# need no new route. A cell is swapped only while its paths keep 100 ps of
# setup slack at this corner, and the session at SS times setup again.
set eco_swap_guard 100.0
if {$mode eq "func" && !$extracted && $setup_slack >= 0 && $drv_count == 0} {
  set swaps [swap_hold_cells $eco_hold_margin $eco_swap_guard]
  set hold_slack [sta::worst_slack_cmd min]
  set setup_slack [sta::worst_slack_cmd max]
  puts [format "eco: %d cells slowed, worst setup %.1f ps, worst hold %.1f ps" $swaps \
    [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
  if {$swaps > 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    hold_scan_enable
    write_stage $stage_out
    pass_on_parasitics
    report_stage_timing $stage_out "Routed, after threshold swaps in $mode mode at $corner: routed parasitics, propagated clocks"
    exit
  }
}

# Note every instance and its master, so that only new and resized cells move
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold, with the scan enable free as in the earlier stages
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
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

# Legalize only the new and resized cells
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Keep the routed database when the repairs changed nothing. A slew
# violation that repair_design cannot mend otherwise costs a full route in
# every session.
if {[llength $changed] == 0 && [llength [[block] getInsts]] == [dict size $before]} {
  puts "eco: nothing changed"
  file copy -force $build_dir/$stage_in.odb $build_dir/$stage_out.odb
  exit
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Route the whole block again from a fresh global route. Rerouting only the
# touched nets left the detailed router with over a million markers to clear
# around the old wires, which took longer than a full route.
set unrouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: unrouted $unrouted nets"
apply_route_adjustment
global_route -congestion_iterations 50 -congestion_report_file [report_file ${stage_out}_congestion.rpt]
detailed_route \
  -output_drc [report_file ${stage_out}_drc.rpt] -droute_end_iter 64 -or_seed 7 -verbose 1

# Write the database before extraction, which drops the router's patches,
# then time the result
write_stage $stage_out
extract_routed $build_dir/$stage_out.spef
report_stage_timing $stage_out "Routed, after the ECO in $mode mode at $corner: extracted parasitics, propagated clocks"
