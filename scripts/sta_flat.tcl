# Flat timing of the top with its partitions

# Stand in for the two OpenROAD commands that the flow setup calls, so that sta can read it
proc set_thread_count {count} {}
proc suppress_message {args} {}
source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting TXHM_CHECK_CORNER ss]
set top_netlist $::env(TXHM_FLAT_TOP_NETLIST)
set chan_netlist $::env(TXHM_FLAT_CHAN_NETLIST)
set top_spef [string map [list %corner% $corner] $::env(TXHM_FLAT_TOP_SPEF)]
set chan_spef [string map [list %corner% $corner] $::env(TXHM_FLAT_CHAN_SPEF)]
set report_dir [setting TXHM_CHECK_REPORTS $build_dir/reports]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set mode [setting TXHM_MODE func]
set core_clock [expr {$mode eq "shift" ? "clk_scan" : "clk_core"}]
set level_limit 100.0
set core_insertion_limit 595.0
set divided_insertion_limit 715.0
set failures 0
set lines {}

proc say {message} {
  global lines
  puts "sta_flat: $message"
  lappend lines $message
}

proc fail {message} {
  global failures
  say "FAIL $message"
  incr failures
}

proc pass {message} {
  say "pass $message"
}

proc finish {} {
  global failures lines report_dir corner
  file mkdir $report_dir
  set path $report_dir/flat_$corner.rpt
  set out [open $path w]
  puts $out [join $lines "\n"]
  close $out
  puts "sta_flat: wrote $path"
  if {$failures > 0} {
    puts "sta_flat: FAIL, $failures checks failed"
    exit 1
  }
  puts "sta_flat: PASS, all checks passed"
  exit 0
}

proc instance_of {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$cut - 1}]]
}

source [file join [file dirname [info script]] clock_edges.tcl]

# Return the late clock arrival of one edge at a pin, in ps, for each clock
proc late_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {
  say "corner $corner"
  foreach file [list $top_netlist $chan_netlist $top_spef $chan_spef] {
    if {![file exists $file]} {
      error "no input $file"
    }
  }

  # Read the cells and SRAMs, but not the partition's own view
  foreach level_corner [dict keys $macro_libs] {
    dict set macro_libs $level_corner [lsearch -all -inline -not -glob [dict get $macro_libs $level_corner] */txhm_chan_*.lib]
  }
  read_libraries $corner

  # Link the partition netlist under each of its four instances
  say "netlists $top_netlist, $chan_netlist"
  read_verilog $chan_netlist
  read_verilog $top_netlist
  link_design $design
  foreach part $partitions {
    if {[llength [get_cells $part]] != 1 || [get_property [get_cells $part] ref_name] ne "txhm_chan"} {
      error "$part is not linked to the partition netlist"
    }
  }

  # Read the top's constraints on the built trees
  set ::clock_tree_built 1
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  say "constraints $sdc_file, mode $mode"
  read_sdc $sdc_file

  # The top's constraints time each partition by its view, so the partitions' divided
  # clocks are created here, on their gates, with the edges and margins of the
  # partition constraints. The divided clocks of all four partitions leave reset in
  # one phase, so one clock a kind covers them. In shift mode the partition
  # constraints have no divided clock: the test clock passes the gates.
  if {$mode ne "shift"} {
    set div2_gates [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_chan*clkgen*div2*"]
    set div4_gates [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_chan*clkgen*div4*"]
    if {[llength $div2_gates] != 4 || [llength $div4_gates] != 4} {
      error "found [llength $div2_gates] clk_div2 and [llength $div4_gates] clk_div4 gates in the partitions, not 4 each"
    }
    create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
      -edges {1 2 5} [get_pins -of_objects $div2_gates -filter "direction == output"]
    create_generated_clock -name clk_div4_chan -source [get_ports clk_core] -master_clock clk_core \
      -edges {1 2 9} [get_pins -of_objects $div4_gates -filter "direction == output"]
    set partition_clocks [get_clocks {clk_div2 clk_div4_chan}]
    set_propagated_clock $partition_clocks
    set_clock_uncertainty -setup 25 $partition_clocks
    set_clock_uncertainty -hold 10 $partition_clocks
  }

  # Read the parasitics of the top and of each partition instance
  say "parasitics $top_spef"
  read_spef $top_spef
  foreach part $partitions {
    read_spef -path $part $chan_spef
  }
  say "parasitics $chan_spef under each partition"

  # Check that every driver with a load is annotated
  file mkdir $report_dir
  set annotation_file $report_dir/flat_annotation_$corner.rpt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set annotation [split [read $handle] "\n"]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    error "unreadable annotation report $annotation_file"
  }
  set loaded {}
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  } else {
    pass "every loaded driver annotated ($unannotated unannotated drivers have no load)"
  }

  # Apply a deliberate fault when one is given
  if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
    say "applying $::env(TXHM_CHECK_FAULT)"
    source $::env(TXHM_CHECK_FAULT)
  }

  # Report the worst setup and hold slack of each capture clock
  say [format "%-14s %9s %12s %9s %12s" clock setup_ends worst_setup hold_ends worst_hold]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list $clock]
    foreach side {max min} {
      set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [llength $ends] $worst
    }
    lassign $row clock setup_count setup_worst hold_count hold_worst
    say [format "%-14s %9d %12s %9d %12s" $clock $setup_count \
      [expr {$setup_worst eq "" ? "-" : [format %.1f $setup_worst]}] $hold_count \
      [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}]]
    if {$setup_count == 0} {
      fail "$clock captures no timed path"
    }
    if {$setup_worst ne "" && $setup_worst < 0} {
      fail [format "%s setup slack %.1f ps" $clock $setup_worst]
    }
    if {$hold_worst ne "" && $hold_worst < 0} {
      fail [format "%s hold slack %.1f ps" $clock $hold_worst]
    }
  }

  # Collect the late arrival at every register, by level
  set arrival {}
  set latches {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [[$instance cell] name]]} {
      continue
    }
    lassign [skew_edge [lindex [$pin vertices] 0]] edge opening
    set clocks [expr {$edge eq "" ? {} : [late_arrivals $pin $edge]}]
    set generated [lsearch -all -inline -not -exact [dict keys $clocks] $core_clock]
    if {[llength $generated] == 1} {
      set clock [lindex $generated 0]
    } elseif {[llength $generated] == 0 && [dict exists $clocks $core_clock]} {
      set clock $core_clock
    } else {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set time [dict get $clocks $clock]
    if {$opening ne ""} {
      set opened [late_arrivals $pin $opening]
      if {[dict exists $opened $clock]} {
        lappend latches [list $time [dict get $opened $clock] [get_full_name $instance]]
      }
    }
    set name [get_full_name $instance]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
      set level top
    }
    dict set arrival $name $time
    dict lappend members "$level $clock" $time
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins without one clock arrival, first [lindex $unclocked 0]"
  }

  # Show the latches' two edges, whose difference is the tree's duty-cycle distortion
  if {[llength $latches] > 0} {
    set closing_times [lmap latch $latches {lindex $latch 0}]
    set latest [lindex [lsort -real -index 1 $latches] end]
    say [format "latches %d, closing edge %.1f to %.1f ps, latest opening edge %.1f ps at %s" \
      [llength $latches] [tcl::mathfunc::min {*}$closing_times] [tcl::mathfunc::max {*}$closing_times] \
      [lindex $latest 1] [lindex $latest 2]]
  }

  # Compare each partition's core-clock registers with the top's
  if {![dict exists $members "top $core_clock"]} {
    error "no top register on $core_clock"
  }
  set top_times [dict get $members "top $core_clock"]
  set top_mean [mean $top_times]
  say [format "%-8s %-14s %9s %9s %9s %9s" level clock registers min_ps mean_ps max_ps]
  foreach key [lsort [dict keys $members]] {
    set times [dict get $members $key]
    say [format "%-8s %-14s %9d %9.1f %9.1f %9.1f" {*}$key [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }

  # Check insertion from the clk_core pin at SS, and the clk_core skew over
  # every register of the hierarchy
  if {$corner eq "ss"} {
    set core_times {}
    foreach key [lsort [dict keys $members]] {
      set clock [lindex $key 1]
      set latest [tcl::mathfunc::max {*}[dict get $members $key]]
      if {$clock eq $core_clock} {
        set limit $core_insertion_limit
        lappend core_times {*}[dict get $members $key]
      } elseif {[string match clk_div* $clock]} {
        set limit $divided_insertion_limit
      } else {
        continue
      }
      if {$latest > $limit} {
        fail [format "%s %s insertion %.1f ps over %.0f ps" {*}$key $latest $limit]
      } else {
        pass [format "%s %s insertion %.1f ps within %.0f ps" {*}$key $latest $limit]
      }
    }
    set skew [expr {[tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]}]
    if {$skew > $level_limit} {
      fail [format "%s skew over the hierarchy %.1f ps, over %.0f ps" $core_clock $skew $level_limit]
    } else {
      pass [format "%s skew over the hierarchy %.1f ps, within %.0f ps" $core_clock $skew $level_limit]
    }
  }

  foreach part $partitions {
    if {![dict exists $members "$part $core_clock"]} {
      fail "$part has no register on $core_clock"
      continue
    }
    set offset [expr {[mean [dict get $members "$part $core_clock"]] - $top_mean}]
    if {abs($offset) > $level_limit} {
      fail [format "%s %s mean %.1f ps from the top's, over %.0f ps" $part $core_clock $offset $level_limit]
    } else {
      pass [format "%s %s mean %.1f ps from the top's, within %.0f ps" $part $core_clock $offset $level_limit]
    }
  }

  # Check the skew of every register pair across a partition pin
  set worst_pair {}
  set pair_count 0
  foreach part $partitions {
    foreach pin [get_pins $part/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [get_name $pin] eq "clk_core"} {
        continue
      }
      set starts {}
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set name [instance_of [get_full_name $start]]
        if {[dict exists $arrival $name]} {
          lappend starts $name
        }
      }
      set ends {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set name [instance_of [get_full_name $end]]
        if {[dict exists $arrival $name]} {
          lappend ends $name
        }
      }
      if {[llength $starts] == 0 || [llength $ends] == 0} {
        continue
      }
      set starts [lsort -unique $starts]
      set ends [lsort -unique $ends]
      incr pair_count [expr {[llength $starts] * [llength $ends]}]
      set start_times [lmap name $starts {dict get $arrival $name}]
      set end_times [lmap name $ends {dict get $arrival $name}]
      foreach skew [list [expr {[tcl::mathfunc::max {*}$end_times] - [tcl::mathfunc::min {*}$start_times]}] \
                         [expr {[tcl::mathfunc::min {*}$end_times] - [tcl::mathfunc::max {*}$start_times]}]] {
        if {$worst_pair eq "" || abs($skew) > abs([lindex $worst_pair 0])} {
          set worst_pair [list $skew [get_full_name $pin]]
        }
      }
    }
  }
  if {$pair_count == 0} {
    fail "no register pair found across a partition pin"
  } else {
    lassign $worst_pair skew pin_name
    say [format "pairs across partition pins %d, worst skew %.1f ps through %s" $pair_count $skew $pin_name]
    if {abs($skew) > $level_limit} {
      fail [format "skew %.1f ps across %s, over %.0f ps" $skew $pin_name $level_limit]
    } else {
      pass [format "skew across partition pins within %.0f ps" $level_limit]
    }
  }
} message]} {
  fail "error: $message"
}
finish
