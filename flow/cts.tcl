# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

# Lay a chain of clock buffers from a net to a block's clock pin, along the
# horizontal and then the vertical leg, one buffer for each step or part of one
proc macro_chain {net from_x from_y pin name} {
  global cts_macro_buffer cts_macro_step
  set master [[ord::get_db] findMaster $cts_macro_buffer]
  set pin_box [$pin getBBox]
  set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set to_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil([to_um $length] / $cts_macro_step)))}]
  set insts {}
  set nets {}
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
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
  return [list $insts $nets]
}

# Take a chain out again
proc remove_chain {chain pin} {
  lassign $chain insts nets
  $pin disconnect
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

read_physical
load_stage $build_dir/5_2_place.odb
estimate_parasitics -placement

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

# Build the trees
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Join each held pin to the leaf net of the nearest register, so that an SRAM
# is clocked with the registers around it. Pins of the chained masters get a
# buffer chain of their own below instead, because a leaf that also drove an
# SRAM 30 to 75 um away came late by up to 300 ps.
foreach pin $held_pins {
  if {[[[$pin getInst] getMaster] getName] in $cts_chained_masters} {
    lappend macro_pins $pin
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
# Feed each hardened block's clock pin from the register tree, at the arrival
# that puts its own registers at the mean arrival of the registers here, and
# each chained SRAM's at that mean. The builder's own balancing put a 600 ps
# chain of delay buffers in front of the blocks instead, so the blocks are
# kept off the tree and joined here.
if {[llength $macro_pins] > 0} {
  set register_times {}
  foreach inst $sram_neighbors {
    if {[lsearch -exact $divider_cells $inst] >= 0} {
      continue
    }
    lappend register_times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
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
  set port_load [lindex [[$port getNet] getITerms] 0]
  set arrival [get_property [get_pins "[[$port_load getInst] getName]/[[$port_load getMTerm] getName]"] arrival_max_rise]
  lappend tree_nets [list $clock_port [$port getNet] [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $arrival]
  set report [open [report_file 6_cts_macro_clocks.rpt] w]
  puts $report [format "register mean arrival at SS %.1f ps" $register_mean]
  foreach pin $macro_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set insertion [expr {$master in $cts_chained_masters ? 0.0 : [macro_insertion $master]}]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set target [expr {$register_mean - $insertion}]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Rank the tree nets and the clock port by an estimate of the pin arrival
    # that a chain of buffers from them would give
    set ranked {}
    foreach candidate $tree_nets {
      lassign $candidate driver_name net x y arrival
      set distance [to_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set estimate [expr {$arrival + 30.0 + 0.3 * $distance}]
      lappend ranked [list [expr {abs($estimate - $target)}] $driver_name $net $x $y]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$cts_macro_tries - 1}]]

    # Try the best few, and keep the one closest to the target
    set best {}
    foreach candidate $ranked {
      lassign $candidate error driver_name net x y
      set chain [macro_chain $net $x $y $pin $tag]
      estimate_parasitics -placement
      set arrival [get_property [get_pins "$name/[[$pin getMTerm] getName]"] arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $candidate $arrival [llength [lindex $chain 0]]]
      }
      remove_chain $chain $pin
    }
    lassign $best error candidate arrival length
    lassign $candidate error driver_name net x y
    macro_chain $net $x $y $pin $tag
    puts $report [format "%-10s insertion %.1f target %.1f pin arrival %.1f from %s through %d buffers" \
      $name $insertion $target $arrival $driver_name $length]
  }
  close $report
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1 > [report_file 6_cts_skew_before_repair.rpt]
report_clock_latency -digits 1 >> [report_file 6_cts_skew_before_repair.rpt]
report_stage_timing 6_cts_before_repair "After the tree, before repair: placement parasitics, propagated clocks"

# Repair slew, then setup. Hold is repaired in sessions of one corner each,
# because with two corners loaded a divided clock takes the slow latency up to
# its gate at the fast corner too, and hold would be repaired against it.
set test_ports [get_ports $test_enables]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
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
