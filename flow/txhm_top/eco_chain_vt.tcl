# Test-clock chains and swaps for shift hold

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. closure_common.tcl]

set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
read_libraries ff
read_db $build_dir/$stage_in.odb

# Read the routed parasitics ahead of the constraints, as sign-off does, so
# that at_mean_arrival picks its reference register from routed timing
read_spef $build_dir/$stage_in.spef
read_constraints
check_register_clocks

# Report the worst shift hold at FF
proc worst_hold {} {
  sta::arrivals_invalid
  return [expr {1e12 * [sta::worst_slack_cmd min]}]
}
set hold [worst_hold]
puts [format "eco_chain: shift hold at FF %.1f ps" $hold]
report_checks -path_delay min -format end -group_path_count 10

# Speed the shift-only clock paths to the clk_smp and pclk registers in
# SLVT, one step at a time, until shift hold at FF has its margin. A step
# that does not help is undone. Each mux's test-input chain carries clk_core
# to the mux's test input, which only shift mode selects, so functional
# timing keeps every wire and arrival; the mux cell itself is also on the
# functional clock path and comes last. The final route can leave these
# registers later than the estimates that chose the chains (r30: the
# clk_smp registers 72 ps after the mean register arrival, and 34 smp_tdata
# inputs missed hold by up to 11 ps). The margin covers the shift of the
# mean register arrival that at_mean_arrival measures once the registers
# move, which cost 1.9 ps in r30. SLVT buffers are barred in the flow only
# to bound the SLVT share, which a few cells do not move. Same footprint,
# so no wire changes.
set hold_goal 3.0
set steps {}
foreach mux {u_smp_clock_mux u_apb_clock_mux} {
  lappend steps [list "$mux chain" [get_cells -quiet clkbuf_macro_${mux}_u_mux_*]]
}
foreach mux {u_smp_clock_mux u_apb_clock_mux} {
  lappend steps [list "$mux cell" [get_cells -quiet $mux/u_mux]]
}
foreach step $steps {
  if {$hold >= $hold_goal} {
    break
  }
  lassign $step name cells
  set swapped {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    lappend swapped [list $cell $master]
    replace_cell $cell [get_lib_cells */$faster]
  }
  if {[llength $swapped] == 0} {
    puts "eco_chain: $name has no cell to swap"
    continue
  }
  set after [worst_hold]
  if {$after <= $hold} {
    foreach entry $swapped {
      lassign $entry cell master
      replace_cell $cell [get_lib_cells */$master]
    }
    puts [format "eco_chain: %s, %d cells in SLVT, gives %.1f ps, undone" $name [llength $swapped] $after]
    set hold [worst_hold]
    continue
  }
  puts [format "eco_chain: %s, %d cells in SLVT, shift hold at FF %.1f ps" $name [llength $swapped] $after]
  set hold $after
}

# Slow the data paths that still miss by threshold swaps of the same
# footprint. In r31 the final route left the address inputs of u_cap_obs2
# 6.0 ps short from u_chan2's cap_rd_addr, which no clock chain reaches.
# The guard reads setup in shift at FF, so func setup at SS is judged by the
# final stage's report and by sign-off.
if {$hold < $hold_goal} {
  source [file join [file dirname [info script]] .. eco_hold.tcl]
  set swapped [swap_hold_cells $hold_goal 100.0]
  set hold [worst_hold]
  puts [format "eco_chain: %d cells slowed, shift hold at FF %.1f ps" $swapped $hold]
}
report_checks -path_delay min -format end -group_path_count 10

# Pass the routed parasitics on with the database, since no wire changed
write_stage $stage_out
file copy -force $build_dir/$stage_in.spef $build_dir/$stage_out.spef
if {$hold < 0} {
  error [format "eco_chain: shift hold at FF %.1f ps after the chains" $hold]
}
