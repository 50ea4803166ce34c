# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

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

# Clock the phase counter from the net of the gates it enables, so that the
# gate enable paths see no tree skew
set gate_clock_net {}
foreach inst $divider_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate_clock_net [[$inst findITerm CLK] getNet]
  }
}
foreach inst $divider_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $gate_clock_net
  puts "cts: [$inst getName] clocked from [$gate_clock_net getName]"
}

# Join each held pin to the leaf net of the nearest register, so that an SRAM
# is clocked with the registers around it
foreach pin $held_pins {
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
