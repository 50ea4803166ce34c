# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

# Lay a chain of clock buffers from a net to a block's clock pin, along the
# horizontal and then the vertical leg, one buffer for each step or part of one.
# The first buffer stands at the driver, because a step of wire hung on a tree
# net slowed every register below it, by 60 ps on the top's upper levels.
# Where the level asks for it, a last buffer stands at the pin: the last step
# of wire into a partition's 13 fF clock pin gave it 125 ps of slew at SS.
proc macro_chain {net from_x from_y pin name} {
  global cts_macro_buffer cts_macro_step cts_chain_end_buffer cts_chain_end_buffer_distance
  set master [[ord::get_db] findMaster $cts_macro_buffer]
  set pin_box [$pin getBBox]
  set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set to_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil([to_um $length] / $cts_macro_step)))}]
  set last $count
  if {$cts_chain_end_buffer && [to_um $length] / $count > $cts_chain_end_buffer_distance} {
    incr last
  }
  set insts {}
  set nets {}
  set previous $net
  for {set index 1} {$index <= $last} {incr index} {
    set along [expr {min($length, $length * ($index - 1) / $count)}]
    set leg [expr {abs($to_x - $from_x)}]
    if {$along <= $leg} {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $leg)}]
    }
    set buffer [odb::dbInst_create [block] $master "clkbuf_macro_${name}_$index"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set output [odb::dbNet_create [block] "clknet_macro_${name}_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend nets $output
    set previous $output
    lappend insts $buffer
  }
  $pin connect $previous
  estimate_nets [concat [list $net] $nets]
  return [list $insts $nets]
}

# Estimate the wires of the nets that an edit changed, and only those. A full
# estimate and the timing update after it took 9 s for each trial chain. The
# new estimate alone leaves the driver's delay as it was, and only a pin
# connected to the net makes the timer compute it again.
proc estimate_nets {nets} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "cts: net [$net getName] is not in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
  }
}

# Print a progress line with the time since the last one
set cts_start [clock milliseconds]
set cts_last $cts_start
proc progress {message} {
  global cts_start cts_last
  set now [clock milliseconds]
  puts [format "cts: %s, %.1f s (%.0f s in all)" $message [expr {($now - $cts_last) / 1000.0}] \
    [expr {($now - $cts_start) / 1000.0}]]
  set cts_last $now
}

# Take a pin off its net. The timer retimes a net's driver when a load is
# connected, not when one is disconnected, so the pin is connected once more
# for a moment to leave the driver marked.
proc detach_pin {pin} {
  set net [$pin getNet]
  $pin disconnect
  $pin connect $net
  $pin disconnect
  estimate_nets [list $net]
}

# Take a chain out again
proc remove_chain {chain pin} {
  lassign $chain insts nets
  $pin disconnect
  detach_pin [[lindex $insts 0] findITerm A]
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Read a hardened block's clock insertion from its slow view
proc macro_insertion {master} {
  global macro_libs
  foreach lib [dict get $macro_libs ss] {
    if {[file rootname [file tail $lib]] ne "${master}_ss"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> rise fall]} {
      error "cts: no clock insertion in $lib"
    }
    return [expr {($rise + $fall) / 2.0}]
  }
  error "cts: no slow view of $master"
}

# Level options that only the top sets
foreach {name default} {cts_port_buffer {} cts_extra_options {} cts_balanced_gates {} cts_balanced_muxes {} cts_macro_tolerance 10.0 cts_chain_hook {}
    cts_chain_end_buffer 0 cts_chain_end_buffer_distance 20.0} {
  if {![info exists $name]} {
    set $name $default
  }
}

read_physical
load_stage $build_dir/5_2_place.odb
estimate_parasitics -placement
progress "placement read"

# Take the SRAM clock pins and the test inputs of the clock muxes off the tree
# until the register tree is built, and note the registers on the same clock net
# to hang them on later. The tree builder would otherwise put the SRAMs on its
# macro tree, and balance clk_core against the trees behind the muxes.
set held_pins {}
set sram_clock_nets {}
foreach inst [[block] getInsts] {
  foreach held $cts_detached_pins {
    lassign $held kind pattern pin_name
    set name [expr {$kind eq "master" ? [[$inst getMaster] getName] : [$inst getName]}]
    if {![string match $pattern $name]} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    dict set sram_clock_nets [[$pin getNet] getName] 1
    lappend held_pins $pin
    $pin disconnect
  }
}
set macro_pins {}
foreach item $cts_macro_clock_pins {
  lassign $item inst_name pin_name
  set pin [[[block] findInst $inst_name] findITerm $pin_name]
  lappend macro_pins $pin
  $pin disconnect
}
set sram_neighbors {}
foreach inst [[block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [[$inst getMaster] isSequential] &&
      [dict exists $sram_clock_nets [[$clock_pin getNet] getName]]} {
    lappend sram_neighbors $inst
  }
}

# Move the divider next to the clock pin, so that the divided trees start where
# the clk_core tree starts and the three trees can be balanced
set clock_pin [[block] findBTerm $clock_port]
set pin_box [$clock_pin getBBox]
set core [[block] getCoreArea]
set inset [to_dbu $divider_inset]
set divider_x [expr {max([$core xMin] + $inset, min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - $inset))}]
set divider_y [expr {max([$core yMin] + $inset, min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $inset))}]
set divider_cells {}
set gate_count 0
foreach inst [[block] getInsts] {
  if {![string match $divider_pattern [$inst getName]]} {
    continue
  }
  $inst setLocation [expr {$divider_x - [[$inst getMaster] getWidth]}] $divider_y
  $inst setPlacementStatus PLACED
  lappend divider_cells $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
puts "cts: moved [llength $divider_cells] divider cells to the clock pin"
if {$gate_count != $clock_gate_count} {
  error "cts: found $gate_count divider gates, expected $clock_gate_count"
}
detailed_placement
progress "divider placed"

# Drive the clock port's loads from one strong buffer at the pin. The port's
# driving cell took 78 ps into the port net's 23 fF at the top.
if {$cts_port_buffer ne ""} {
  set port_net [$clock_pin getNet]
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_port_buffer] clkbuf_port_$clock_port]
  set root_net [odb::dbNet_create [block] clknet_port_$clock_port]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {$divider_x - [[$root getMaster] getWidth]}] $divider_y
  $root setPlacementStatus PLACED
  detailed_placement
}

# Build the trees
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$cts_extra_options
set_placement_padding -global -left 0 -right 0
detailed_placement
progress "trees built"

# Join each held pin to the leaf net of the nearest register, so that an SRAM
# is clocked with the registers around it. Pins of the chained masters get a
# buffer chain of their own below instead, because a leaf that also drove an
# SRAM 30 to 75 um away came late by up to 300 ps.
set mux_pins {}
foreach pin $held_pins {
  if {[[[$pin getInst] getMaster] getName] in $cts_chained_masters} {
    lappend macro_pins $pin
    continue
  }
  if {[lsearch -index 0 $cts_balanced_muxes [[$pin getInst] getName]] >= 0} {
    lappend mux_pins $pin
    continue
  }
  set pin_box [$pin getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance {}
  foreach inst $sram_neighbors {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || ![string match clknet* [[$clock_pin getNet] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net [$clock_pin getNet]
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no register tree near [[$pin getInst] getName]"
  }
  $pin connect $best_net
  puts "cts: [[$pin getInst] getName] clocked from [$best_net getName], [to_um $best_distance] um away"
}

# Time against the built tree, with the port budgets at the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
progress "held pins joined, constraints read"

# Feed each hardened block's clock pin from the register tree, at the arrival
# that puts its own registers at the mean arrival of the registers here, and
# each chained SRAM's at that mean. The builder's own balancing put a 600 ps
# chain of delay buffers in front of the blocks instead, so the blocks are
# kept off the tree and joined here.
# Read a clock's late rising arrival at a pin from its paths
proc late_arrival {pin clock_name} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] && $clock eq $clock_name} {
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Time the whole design from scratch, as after a full estimate. Once chains
# had been timed net by net, an incremental full update failed an assertion
# in RequiredCmp::requiredsSave, and an update up to a pin's level crashed in
# Genclks::copyGenClkSrcPaths after the gate's clock pin had moved.
proc search_again {} {
  sta::arrivals_invalid
  sta::worst_slack_cmd max
}

# Arrivals of the registers of a clock. Registers behind a gate also see the
# master clock, so the master's own are those with no other clock. The sinks
# and their clocks are listed once, except the chained SRAMs, whose clocks
# change as they are chained.
proc clock_arrivals {clock_name} {
  global clock_port cts_chained_masters clock_sinks
  if {![info exists clock_sinks]} {
    search_again
    set clock_sinks {}
    foreach pin [all_registers -clock_pins] {
      set master_name [get_property [get_cells -of_objects $pin] ref_name]
      set master [[ord::get_db] findMaster $master_name]
      if {[string match ICG* $master_name] || ([$master isBlock] && $master_name ni $cts_chained_masters)} {
        continue
      }
      set clocks [expr {$master_name in $cts_chained_masters ? "chained" : [lmap clock [get_property $pin clocks] {get_name $clock}]}]
      lappend clock_sinks [list $pin $clocks]
    }
  }
  set times {}
  foreach sink $clock_sinks {
    lassign $sink pin clocks
    if {$clocks eq "chained"} {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    }
    if {$clock_name ni $clocks || ($clock_name eq $clock_port && [llength $clocks] > 1)} {
      continue
    }

    # Bring the arrivals up to the pin's level, which the path iterator does not do
    get_property $pin arrival_max_rise
    set time [late_arrival $pin $clock_name]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "cts: no register of $clock_name"
  }
  return $times
}

proc register_mean {{clock_name ""}} {
  global clock_port
  set times [clock_arrivals [expr {$clock_name eq "" ? $clock_port : $clock_name}]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {pin} {
  global cts_balanced_gates clock_port
  set sta_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  # Time a gate's pin from scratch, but only up to its own level
  if {[[$pin getInst] getName] in $cts_balanced_gates} {
    sta::arrivals_invalid
    get_property $sta_pin arrival_max_rise
    return [late_arrival $sta_pin $clock_port]
  }
  return [get_property $sta_pin arrival_max_rise]
}

# Rank the tree nets by an estimate of the pin arrival that a chain from them
# would give. Time the first, rank again with the estimate's error at it, and
# try the best few of the new ranking. Keep the one closest to the target.
proc chain_to_target {pin target tag tree_nets} {
  global cts_macro_tries cts_balanced_gates
  # A gate stays on the tree until here. Timed with its clock pin open, the
  # generated clock behind it crashed OpenSTA in Genclks::copyGenClkSrcPaths.
  if {[$pin getNet] ne "NULL"} {
    detach_pin $pin
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate driver_name net x y arrival
    set distance [to_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {$arrival + 30.0 + 0.3 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $driver_name $net $x $y $estimate]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best {}
  set tried {}
  for {set round 0} {$round < 2} {incr round} {
    foreach candidate [lrange $ranked 0 [expr {$round == 0 ? 0 : $cts_macro_tries - 1}]] {
      lassign $candidate error driver_name net x y estimate
      if {$driver_name in $tried} {
        continue
      }
      lappend tried $driver_name
      set chain [macro_chain $net $x $y $pin $tag]
      set arrival [pin_arrival $pin]
      if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $candidate $arrival [llength [lindex $chain 0]]]
      }
      remove_chain $chain $pin
      set bias [expr {$arrival - $estimate}]
    }
    set reranked {}
    foreach candidate $ranked {
      lassign $candidate error driver_name net x y estimate
      lappend reranked [list [expr {abs($estimate + $bias - $target)}] $driver_name $net $x $y $estimate]
    }
    set ranked [lsort -real -index 0 $reranked]
  }
  lassign $best error candidate arrival length
  lassign $candidate error driver_name net x y
  set chain [macro_chain $net $x $y $pin $tag]

  # Bring the generated clock behind a gate up to date with a full search,
  # because the trials timed only the gate's clock pin
  if {[[$pin getInst] getName] in $cts_balanced_gates} {
    search_again
  }
  return [list $chain $driver_name $length]
}

# Take a gate's clock pin off the tree too, as a block whose insertion is the
# mean arrival of its registers after it, so that the gated registers meet the
# others. The builder left clk_div4 at the top 145 ps early.
set chained {}
foreach pin $macro_pins {
  set master [[$pin getInst] getMaster]
  if {[$master getName] in $cts_chained_masters} {
    dict set chained $pin 0.0
  } else {
    dict set chained $pin [macro_insertion [$master getName]]
  }
}
foreach gate_name $cts_balanced_gates {
  set gate [[block] findInst $gate_name]
  set gclk [get_pins -of_objects [get_cells $gate_name] -filter "direction == output"]
  set gated_clock [get_name [lindex [get_property $gclk clocks] 0]]
  set gate_pin [$gate findITerm CLK]
  set insertion [expr {[register_mean $gated_clock] - [pin_arrival $gate_pin]}]
  lappend macro_pins $gate_pin
  dict set chained $gate_pin $insertion
}

# Feed each clock mux's test input as a block whose insertion is that of the
# tree behind the mux, measured on its functional clock, so that in shift mode
# the registers behind it meet the clk_core registers. Hung on a clk_core leaf,
# they came that whole tree late, and shift hold missed by 190 ps.
foreach item $cts_balanced_muxes {
  lassign $item mux_name test_pin func_pin
  set pin [[[block] findInst $mux_name] findITerm $test_pin]
  if {$pin ni $mux_pins} {
    error "cts: $mux_name/$test_pin was not held off the tree"
  }
  set func_sta [get_pins $mux_name/$func_pin]
  set mux_clock [get_name [lindex [get_property $func_sta clocks] 0]]
  set insertion [expr {[register_mean $mux_clock] - [get_property $func_sta arrival_max_rise]}]
  puts [format "cts: %s behind %s, insertion %.1f ps" $mux_clock $mux_name $insertion]
  lappend macro_pins $pin
  dict set chained $pin $insertion
}
progress "gate and mux insertions measured"

if {[llength $macro_pins] > 0} {
  set tree_nets {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match *clk_core* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend tree_nets [list [$inst getName] [[$inst findITerm Y] getNet] $x $y $arrival]
  }
  set port [[block] findBTerm $clock_port]
  set port_box [$port getBBox]
  set arrival [pin_arrival [lindex [[$port getNet] getITerms] 0]]
  lappend tree_nets [list $clock_port [$port getNet] [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $arrival]

  # Chain every pin, then chain again those that the later chains pushed off
  # their target
  set report [open [report_file 6_cts_macro_clocks.rpt] w]
  set chains {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [register_mean]
    puts $report [format "pass %d: register mean arrival at SS %.1f ps" $pass $mean]
    foreach pin $macro_pins {
      set name [[$pin getInst] getName]
      regsub -all {[^A-Za-z0-9_]} $name _ tag
      set insertion [dict get $chained $pin]
      set target [expr {$mean - $insertion}]
      if {$pass == 2} {
        set arrival [pin_arrival $pin]
        if {abs($arrival - $target) <= $cts_macro_tolerance} {
          continue
        }
        remove_chain [dict get $chains $pin] $pin
      }
      lassign [chain_to_target $pin $target $tag $tree_nets] chain driver_name length
      dict set chains $pin $chain
      puts $report [format "%-20s insertion %.1f target %.1f pin arrival %.1f from %s through %d buffers" \
        $name $insertion $target [pin_arrival $pin] $driver_name $length]
    }
    detailed_placement
    estimate_parasitics -placement
    progress "chain pass $pass"
  }
  set mean [register_mean]
  puts $report [format "legalized: register mean arrival at SS %.1f ps" $mean]
  foreach pin $macro_pins {
    set target [expr {$mean - [dict get $chained $pin]}]
    puts $report [format "%-20s target %.1f pin arrival %.1f" [[$pin getInst] getName] $target [pin_arrival $pin]]
  }
  close $report
  progress "chains legalized"
}

# Balance further where a level asks for it
if {$cts_chain_hook ne ""} {
  source $cts_chain_hook
  progress "balance hook done"
}

report_clock_skew -digits 1 > [report_file 6_cts_skew_before_repair.rpt]
report_clock_latency -digits 1 >> [report_file 6_cts_skew_before_repair.rpt]
report_stage_timing 6_cts_before_repair "After the tree, before repair: placement parasitics, propagated clocks"
progress "reports before repair written"

# Repair slew, then setup. Hold is repaired in sessions of one corner each,
# because with two corners loaded a divided clock takes the slow latency up to
# its gate at the fast corner too, and hold would be repaired against it.
set test_ports [get_ports $test_enables]
unset_case_analysis $test_ports
repair_design
progress "design repaired"
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
progress "setup repaired"
if {[catch {check_placement -verbose -report_file_name [report_file 6_cts_placement_violations.rpt]} message]} {
  error "cts: placement is not legal, $message"
}

# Connect the supplies of new cells
global_connect
estimate_parasitics -placement
report_stage_timing 6_1_cts "After the tree and setup repair: placement parasitics, propagated clocks"
report_clock_skew -digits 1 > [report_file 6_cts_skew.rpt]
report_clock_latency -digits 1 >> [report_file 6_cts_skew.rpt]

write_stage 6_1_cts
progress "done"
