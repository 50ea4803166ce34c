# Top clock balance after the chains

set report [open [report_file 6_cts_balance.rpt] w]

# Chain again each pin that legalization pushed off its target. The chains'
# first buffers load the tree nets, so the register mean moved by up to 50 ps
# between the passes, and the last pass left pins up to 56 ps off.
set mean [register_mean]
puts $report [format "register mean arrival at SS %.1f ps" $mean]
foreach pin $macro_pins {
  set name [[$pin getInst] getName]
  set target [expr {$mean - [dict get $chained $pin]}]
  set arrival [pin_arrival $pin]
  if {abs($arrival - $target) <= $cts_macro_tolerance} {
    continue
  }
  remove_chain [dict get $chains $pin] $pin
  regsub -all {[^A-Za-z0-9_]} $name _ tag
  lassign [chain_to_target $pin $target $tag $tree_nets] chain driver_name length
  dict set chains $pin $chain
  estimate_parasitics -placement
  puts $report [format "%-28s target %.1f was %.1f, now %.1f from %s through %d buffers" \
    $name $target $arrival [pin_arrival $pin] $driver_name $length]
}
detailed_placement
estimate_parasitics -placement

# Find the clk_core leaves whose registers come late. The tree builder hung
# the write-back registers of two partition ports on leaves at the far end of
# a 110 um wire, 95 ps after the mean.
set mean [register_mean]
set leaf_times {}
foreach inst [[block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential] ||
      [[$inst getMaster] isBlock]} {
    continue
  }
  set driver_name ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_name [[$iterm getInst] getName]
    }
  }
  if {![string match clkbuf_leaf_*clk_core* $driver_name]} {
    continue
  }
  dict lappend leaf_times $driver_name [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
if {[dict size $leaf_times] == 0} {
  error "cts: no clk_core leaf buffer found"
}

# Feed each late leaf by a chain from an earlier tree net, at the arrival that
# puts its registers at the mean
puts $report [format "register mean arrival at SS %.1f ps, %d clk_core leaves" $mean [dict size $leaf_times]]
dict for {leaf_name times} $leaf_times {
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$leaf_mean - $mean <= $cts_leaf_tolerance} {
    continue
  }
  set leaf [[block] findInst $leaf_name]
  set input [$leaf findITerm A]
  set insertion [expr {$leaf_mean - [pin_arrival $input]}]
  set candidates [lsearch -all -inline -not -index 0 $tree_nets $leaf_name]
  lassign [chain_to_target $input [expr {$mean - $insertion}] $leaf_name $candidates] chain driver_name length
  estimate_parasitics -placement
  set after {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend after [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  puts $report [format "%-44s %d registers at %.1f, now %.1f, fed from %s through %d buffers" \
    $leaf_name [llength $times] $leaf_mean [expr {[tcl::mathop::+ {*}$after] / [llength $after]}] $driver_name $length]
}
detailed_placement
estimate_parasitics -placement
puts $report [format "balanced: register mean arrival at SS %.1f ps" [register_mean]]
close $report
