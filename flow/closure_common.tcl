# Settings and procedures of the stages from the clock tree on

source [file join [file dirname $::env(TXHM_SETTINGS)] closure.tcl]

# Free the scan enable for hold repair and time it as the shift constraints
# do: held no earlier than the mean register arrival. The functional
# constraints hold it at 0 and give it no input delay, so without this the
# shift paths from scan_en to the SE pins are never repaired.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay -min 0 {*}[at_mean_arrival clk_core] $port
}

# Global-route capacity adjustment of each routing layer: a number for every
# layer of the level, or pairs of layer and adjustment
proc apply_route_adjustment {} {
  global route_adjustment min_routing_layer max_routing_layer
  if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    return
  }
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Fail the session when a register gets no clock edge that launches it, such
# as a register behind a clock gate whose test enable a constraint holds at
# 1. OpenSTA passes no rising edge through such a gate and then reports no
# path through the register, without a warning.
proc check_register_clocks {} {
  set unclocked {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        incr count
        set launch [[lindex [$edge timing_arcs] 0] from_edge_name]
        if {[string match *INF [get_property $pin arrival_max_$launch]]} {
          lappend unclocked [get_full_name $pin]
        }
        break
      }
    }
    $edges finish
  }
  if {[llength $unclocked] > 0} {
    puts "flow: [llength $unclocked] of $count register clock pins get no launching clock edge, such as"
    foreach name [lrange $unclocked 0 9] {
      puts "  $name"
    }
    error "flow: registers left untimed by the constraints"
  }
  puts "flow: all $count register clock pins get a launching clock edge"
}

# Repair the paths from the scan inputs to a wider margin than the rest.
# Their wires run from the pins at the edge to a chain's first register,
# wherever it sits, and lost 16 to 20 ps of hold slack at FF from the
# placement estimates to the routed layout (r23: three misses of -1.0 ps;
# r29: two of -5.2 ps, which cost the partition an ECO route), and 13 ps
# at the top from its last ECO session to sign-off (r28: -2.75 ps in shift
# at FF). Only those paths are left timed for this pass.
proc repair_scan_in_hold {margin} {
  set starts [all_registers]
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend starts $port
    }
  }
  set_false_path -hold -from $starts
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from $starts
}

# The connected scan hop pins: SI of each scan flip-flop, D of each lockup
# latch
proc scan_hop_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    set pin_name [expr {[string match scan_lockup_* [$inst getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/$pin_name"]
    }
  }
  return $pins
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Report the worst setup and hold slack of each clock at each corner
proc report_stage_timing {name title} {
  set report [open [report_file ${name}_timing.rpt] w]
  puts $report $title
  foreach corner_name [sta::scenes] {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
          -path_group $clock_name -scenes $corner_name]
        if {[llength $paths] == 0} {
          puts $report [format "%-4s %-10s %-5s no constrained path" $corner_name $clock_name $label]
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $report [format "%-4s %-10s %-5s worst_slack_ps %.1f" $corner_name $clock_name $label $slack]
      }
    }
  }
  puts $report [format "tns_setup_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $report [format "tns_hold_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  close $report
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> [report_file ${name}_timing.rpt]
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> [report_file ${name}_timing.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${name}_drv.rpt]
  puts "flow: timing of $name in [report_file ${name}_timing.rpt]"
}

# Extract the routed parasitics and time with them at every loaded corner. The
# kit has one set of extraction rules, so one SPEF serves every corner.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  puts "flow: extracted $spef"
}
