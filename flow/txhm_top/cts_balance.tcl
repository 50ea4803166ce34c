# Top clock balance after the chains

set report [open [report_file 6_cts_balance.rpt] w]

# The clock net that a chain hangs on
proc chain_source {chain} {
  set first [lindex [lindex $chain 0] 0]
  return [[[$first findITerm A] getNet] getName]
}

# List the tree nets that a chain may hang on, with their arrival now
proc list_tree_nets {} {
  global clock_port
  set nets {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || ![string match *clk_core* $name] || [string match clkbuf_macro_* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    lappend nets [list $name [[$inst findITerm Y] getNet] $x $y $arrival]
  }
  set port [[block] findBTerm $clock_port]
  set port_box [$port getBBox]
  set arrival [pin_arrival [lindex [[$port getNet] getITerms] 0]]
  lappend nets [list $clock_port [$port getNet] [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $arrival]
  return $nets
}

# Chain again each pin that is off its target, until no pin moves. The chains'
# first buffers load the tree nets, so one pass moved the register mean by
# 20 ps after its targets were set, and in r16 left the SRAM and partition
# pins up to 37 ps early and 42 ps late after routing. A pin whose new chain
# has the old source and length has not moved, and a pass in which no pin
# moved would only repeat itself.
proc rebalance {label} {
  global macro_pins chained chains tree_nets cts_macro_tolerance report cts_balance_passes clock_port
  for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
    set mean [register_mean]
    puts $report [format "%s pass %d: register mean arrival at SS %.1f ps" $label $pass $mean]
    set moved 0
    set chained_again 0
    foreach pin $macro_pins {
      set name [[$pin getInst] getName]
      set target [expr {$mean - [dict get $chained $pin]}]
      set arrival [pin_arrival $pin]
      if {abs($arrival - $target) <= $cts_macro_tolerance} {
        continue
      }
      # A late pin that hangs on the port already has the earliest source
      if {$arrival > $target && [chain_source [dict get $chains $pin]] eq $clock_port} {
        puts $report [format "  %-28s target %.1f, %.1f from the port, no earlier source" $name $target $arrival]
        continue
      }
      set old_chain [dict get $chains $pin]
      set old_source [chain_source $old_chain]
      set old_length [llength [lindex $old_chain 0]]
      remove_chain $old_chain $pin
      regsub -all {[^A-Za-z0-9_]} $name _ tag
      lassign [chain_to_target $pin $target $tag $tree_nets] chain driver_name length
      dict set chains $pin $chain
      puts $report [format "  %-28s target %.1f was %.1f, now %.1f from %s through %d buffers" \
        $name $target $arrival [pin_arrival $pin] $driver_name $length]
      incr chained_again
      if {[chain_source $chain] ne $old_source || $length != $old_length} {
        incr moved
      }
    }
    detailed_placement
    estimate_parasitics -placement
    progress "$label pass $pass, $chained_again pins chained again, $moved moved"
    if {$moved == 0} {
      break
    }
  }
}

# The latest pin that hangs on the clock port itself and still comes late
# cannot be chained earlier. Give the lateness of the worst one.
proc port_deficit {} {
  global macro_pins chained chains clock_port cts_macro_tolerance
  set mean [register_mean]
  set deficit 0.0
  foreach pin $macro_pins {
    if {[chain_source [dict get $chains $pin]] ne $clock_port} {
      continue
    }
    set late [expr {[pin_arrival $pin] - ($mean - [dict get $chained $pin])}]
    if {$late > $cts_macro_tolerance && $late > $deficit} {
      set deficit $late
    }
  }
  return $deficit
}

# Delay the whole register tree by buffers at its root, next to the port
# buffer, so that the registers meet the partition farthest from the clock pin.
# The chains that hang on the port buffer's net stay where they are.
proc raise_tree {} {
  global cts_macro_buffer clock_port raise_count
  set port_buffer [[block] findInst clkbuf_port_$clock_port]
  set net [[$port_buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  incr raise_count
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_macro_buffer] \
    clkbuf_delay_${clock_port}_$raise_count]
  lassign [$port_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [block] clknet_delay_${clock_port}_$raise_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  detailed_placement
  estimate_parasitics -placement

  # Search in full, because the new buffer lies on the divider gate's clock path
  search_again
}

if {![info exists cts_balance_passes]} {
  set cts_balance_passes 3
}
if {![info exists cts_raise_limit]} {
  set cts_raise_limit 4
}
set raise_count 0
rebalance "chains"

# Raise the tree while a port-fed partition pin comes late, one buffer at a
# time, by what the first buffer gave
set deficit [port_deficit]
puts $report [format "port-fed pins: worst lateness %.1f ps" $deficit]
while {$deficit > 0 && $raise_count < $cts_raise_limit} {
  set before [register_mean]
  raise_tree
  set after [register_mean]
  puts $report [format "raised the register tree by buffer %d: mean %.1f to %.1f ps" $raise_count $before $after]
  set tree_nets [list_tree_nets]
  progress "tree raised by buffer $raise_count"
  set deficit [expr {$deficit - ($after - $before)}]
  if {$deficit <= [expr {($after - $before) / 2.0}]} {
    break
  }
}
if {$raise_count > 0} {
  rebalance "raised"
  puts $report [format "port-fed pins after the raise: worst lateness %.1f ps" [port_deficit]]
}

# The driver of a register's clock pin, or NULL
proc clock_driver {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential] ||
      [[$inst getMaster] isBlock]} {
    return NULL
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a net drives a clock buffer, and so is a branch of the tree
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Hang each clk_core register that the tree builder left on a branch net on
# the leaf net of the nearest register. In r30 it hung two registers on
# level-4 buffers; routed, they met the clock 42 and 37 ps before the mean of
# the top's registers, and one of them set the scan clock's skew over the
# hierarchy to 101.0 ps in shift at SS.
set leaf_sinks {}
set stray {}
foreach inst [[block] getInsts] {
  set driver [clock_driver $inst]
  if {$driver eq "NULL" || ![string match clkbuf_*clk_core* [$driver getName]] ||
      [string match clkbuf_macro_* [$driver getName]]} {
    continue
  }
  if {[drives_buffer [[$driver findITerm Y] getNet]]} {
    lappend stray $inst
  } elseif {[string match clkbuf_leaf_* [$driver getName]]} {
    lappend leaf_sinks $inst
  }
}
foreach inst $stray {
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best_net NULL
  set best_distance {}
  foreach sink $leaf_sinks {
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net [[$sink findITerm CLK] getNet]
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no clk_core leaf for [$inst getName]"
  }
  set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  detach_pin $clock_pin
  $clock_pin connect $best_net
  estimate_nets [list $best_net]
  puts $report [format "%-44s on branch %s at %.1f, now on %s, %.1f um away, at %.1f" [$inst getName] \
    [$old_net getName] $before [$best_net getName] [to_um $best_distance] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
if {[llength $stray] > 0} {
  detailed_placement
  estimate_parasitics -placement
  search_again
}
progress "[llength $stray] registers moved from branch nets to leaves"

# Find the clk_core leaves whose registers come early or late. The tree
# builder hung the write-back registers of two partition ports on leaves at
# the far end of a 110 um wire, 95 ps after the mean.
set mean [register_mean]
set leaf_times {}
foreach inst [[block] getInsts] {
  set driver [clock_driver $inst]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_*clk_core* [$driver getName]]} {
    continue
  }
  dict lappend leaf_times [$driver getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
if {[dict size $leaf_times] == 0} {
  error "cts: no clk_core leaf buffer found"
}
progress "[dict size $leaf_times] clk_core leaves timed"

# Feed each early or late leaf by a chain from another tree net, at the
# arrival that puts its registers at the mean
puts $report [format "register mean arrival at SS %.1f ps, %d clk_core leaves" $mean [dict size $leaf_times]]
dict for {leaf_name times} $leaf_times {
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {abs($leaf_mean - $mean) <= $cts_leaf_tolerance} {
    continue
  }
  set leaf [[block] findInst $leaf_name]
  set input [$leaf findITerm A]
  set insertion [expr {$leaf_mean - [pin_arrival $input]}]
  set candidates [lsearch -all -inline -not -index 0 $tree_nets $leaf_name]
  lassign [chain_to_target $input [expr {$mean - $insertion}] $leaf_name $candidates] chain driver_name length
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
progress "early and late leaves fed"

# The fed leaves moved the mean: chain the pins to it again, and report
# where every pin ends
rebalance "leaves"
set mean [register_mean]
puts $report [format "balanced: register mean arrival at SS %.1f ps" $mean]
foreach pin $macro_pins {
  set target [expr {$mean - [dict get $chained $pin]}]
  set arrival [pin_arrival $pin]
  puts $report [format "  %-28s target %.1f pin arrival %.1f (%+.1f) from %s" [[$pin getInst] getName] \
    $target $arrival [expr {$arrival - $target}] [chain_source [dict get $chains $pin]]]
}

# Read the earliest and latest rising register arrival behind a hardened
# block's clock pin from its slow view
proc macro_window {master} {
  global macro_libs
  foreach lib [dict get $macro_libs ss] {
    if {[file rootname [file tail $lib]] ne "${master}_ss"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set window {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> rise]} {
        error "cts: no $kind clock insertion in $lib"
      }
      lappend window $rise
    }
    return $window
  }
  error "cts: no slow view of $master"
}

# The window of clk_core arrivals over the hierarchy on placement parasitics:
# the top's registers, and each partition's registers from its pin and its
# view. No register may be left on a branch net.
set top_times [clock_arrivals $clock_port]
set sorted [lsort -real $top_times]
set top_min [lindex $sorted 0]
set top_max [lindex $sorted end]
puts $report [format "window at SS: top clk_core %d registers %.1f to %.1f ps" [llength $top_times] $top_min $top_max]
set low $top_min
set high $top_max
foreach item $cts_macro_clock_pins {
  lassign $item inst_name pin_name
  set inst [[block] findInst $inst_name]
  lassign [macro_window [[$inst getMaster] getName]] first last
  set arrival [pin_arrival [$inst findITerm $pin_name]]
  set low [expr {min($low, $arrival + $first)}]
  set high [expr {max($high, $arrival + $last)}]
  puts $report [format "window at SS: %-8s pin %.1f, registers %.1f to %.1f ps" $inst_name $arrival \
    [expr {$arrival + $first}] [expr {$arrival + $last}]]
}
puts $report [format "window at SS: clk_core over the hierarchy %.1f to %.1f ps, %.1f ps" $low $high [expr {$high - $low}]]
foreach inst [[block] getInsts] {
  set driver [clock_driver $inst]
  if {$driver ne "NULL" && [string match clkbuf_*clk_core* [$driver getName]] &&
      ![string match clkbuf_macro_* [$driver getName]] && [drives_buffer [[$driver findITerm Y] getNet]]} {
    error "cts: [$inst getName] is still on the branch net of [$driver getName]"
  }
}
close $report
