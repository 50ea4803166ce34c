# Hold buffer classes

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow closure_common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting TXHM_CHECK_DB ""]
set corner [setting TXHM_CHECK_CORNER ff]
set spef [string map [list %corner% $corner] [setting TXHM_CHECK_SPEF ""]]
set before_database [setting TXHM_HOLD_BEFORE ""]
set pair_file [setting TXHM_HOLD_PAIRS ""]
set report_dir [setting TXHM_CHECK_REPORTS $build_dir/reports]

# The resizer names every buffer of repair_timing -hold "hold" and a number,
# in the module of the net it splits. Other resizer buffers are named input,
# output, split, wire or rebuffer, so the leaf name identifies a hold buffer.
set hold_pattern {^hold[0-9]+$}

# Set the pins and names of each kind of path
set partition_masters {txhm_chan}
set sram_pattern {^fakeram}
set reset_ports {^(rst|.*_rst)}
set reset_instances {^u_resets?/}
set control_pins {SE RESETN SETN RESET SET}
set scan_pin SI
set lockup_pattern {(^|/)scan_lockup_[0-9]+_[0-9]+$}

set failures 0

proc say {message} {
  puts "hold_buffers: $message"
}

proc fail {message} {
  global failures
  say "FAIL $message"
  incr failures
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc leaf_name {name} {
  return [lindex [split $name /] end]
}

proc hold_instances {} {
  global hold_pattern
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp $hold_pattern [leaf_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc load_database {path} {
  global corner
  if {$path eq "" || ![file exists $path]} {
    error "no database '$path'"
  }
  read_physical
  set ::clock_tree_built 1
  load_stage $path $corner
  if {[[block] getInsts] eq ""} {
    error "database $path has no instances"
  }
}

# Find the clock edge that launches a register
proc active_edge {pin} {
  set active rise
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return [expr {$active eq "fall" ? "fall" : "rise"}]
}

# Return the early or late arrival of one clock edge at a pin, in ps
proc clock_arrival {pin clock_name min_max edge} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {$found eq "" || ($min_max eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Describe one end of a path: a port, or a pin with its cell
proc describe_iterm {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [dict create kind pin name "[$inst getName]/[[$iterm getMTerm] getName]" \
    instance [$inst getName] master [$master getName] pin [[$iterm getMTerm] getName] \
    sequential [$master isSequential] block [$master isBlock] x [lindex [center_of $inst] 0] \
    y [lindex [center_of $inst] 1] clock_net [clock_net_of $inst]]
}

proc describe_port {name} {
  return [dict create kind port name $name instance "" master "" pin $name \
    sequential 0 block 0 x "" y "" clock_net ""]
}

proc describe_pin {pin} {
  if {[$pin is_top_level_port]} {
    return [describe_port [get_full_name $pin]]
  }
  return [describe_iterm [sta::sta_to_db_pin $pin]]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk clk_core}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        return [$net getName]
      }
    }
  }
  return ""
}

proc passes_through {iterm} {
  set cell [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] instance]
  set liberty [$cell liberty_cell]
  return [expr {$liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter])}]
}

# Follow a buffer's nets through buffers and inverters to the first other
# cell on each side, for a buffer that no timed path passes
proc trace_loads {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [describe_port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$depth < 32 && [passes_through $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[trace_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [describe_iterm $iterm]
    }
  }
  return $found
}

proc trace_driver {net depth} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [describe_port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {$depth < 32 && [passes_through $iterm]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [trace_driver [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [describe_iterm $iterm]
  }
  return ""
}

proc is_partition {end} {
  global partition_masters
  return [expr {[dict get $end master] in $partition_masters}]
}

proc is_sram {end} {
  global sram_pattern
  return [regexp $sram_pattern [dict get $end master]]
}

# Sort a path into one class, the first that fits in this order
proc classify {start end launch capture} {
  global test_enables reset_ports reset_instances control_pins scan_pin lockup_pattern
  set start_port [expr {[dict get $start kind] eq "port"}]
  set end_port [expr {[dict get $end kind] eq "port"}]
  if {($start_port && ([dict get $start name] in $test_enables || [regexp $reset_ports [dict get $start name]]))
      || (!$end_port && [dict get $end pin] in $control_pins)} {
    return reset_test
  }
  if {[is_partition $start] || [is_partition $end]} {
    return partition
  }
  if {[is_sram $start] || [is_sram $end]} {
    return sram
  }
  if {!$start_port && !$end_port && ([dict get $end pin] eq $scan_pin || [regexp $lockup_pattern [dict get $end instance]])} {
    return scan
  }
  if {!$start_port && [regexp $reset_instances [dict get $start instance]]} {
    return reset_test
  }
  if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
    return crossing
  }
  if {$start_port} {
    return input_port
  }
  if {$end_port} {
    return output_port
  }
  if {[dict get $start sequential] && [dict get $end sequential]} {
    return register
  }
  return other
}

set class_order {scan reset_test partition sram crossing input_port output_port register other}
array set class_title {
  scan "scan hop"
  reset_test "reset and test enable"
  partition "partition boundary"
  sram "SRAM pins"
  crossing "clock crossing"
  input_port "input port"
  output_port "output port"
  register "register to register"
  other "other"
}

# Time start and end pairs on the database before hold repair. The run that
# needs them starts this script again in a session of its own, since one
# session holds one design.
proc time_pairs {} {
  global database pair_file
  load_database $database
  estimate_parasitics -placement
  free_scan_enable
  set prefixed [llength [hold_instances]]
  set out [open $pair_file.slack w]
  puts $out "prefixed $prefixed"
  set handle [open $pair_file]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line start_kind start end
    if {$start_kind eq "port"} {
      set from [get_ports -quiet $start]
    } else {
      set from [sta::find_pin $start]
    }
    set to [sta::find_pin $end]
    if {$from eq "" || $from eq "NULL" || $to eq "" || $to eq "NULL"} {
      puts $out [list $start $end missing]
      continue
    }
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [list $start $end untimed]
      continue
    }
    puts $out [list $start $end [format %.2f [get_property [lindex $paths 0] slack]]]
    incr count
  }
  close $handle
  close $out
  say "timed $count pairs before repair, $prefixed instances with hold buffer names"
}

if {$pair_file ne ""} {
  if {[catch time_pairs message]} {
    say "FAIL error: $message"
    exit 1
  }
  exit 0
}

if {[catch {
  # Load the routed database at the hold corner
  say "database $database, corner $corner"
  load_database $database
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
    say "parasitics $spef"
  } else {
    estimate_parasitics -placement
    say "parasitics estimated from the placement"
  }

  # Apply a deliberate fault when one is given
  if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
    say "applying $::env(TXHM_CHECK_FAULT)"
    source $::env(TXHM_CHECK_FAULT)
  }

  # Time the shift paths from scan_en as the hold repair did
  free_scan_enable

  # Find the hold buffers
  set buffers {}
  set hold_cells {}
  foreach inst [hold_instances] {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
    set liberty [[$pin instance] liberty_cell]
    if {$liberty eq "NULL" || ![$liberty is_buffer]} {
      fail "[$inst getName] is named as a hold buffer but is a [[$inst getMaster] getName]"
      continue
    }
    lappend buffers [list $inst $pin $input $output]
    dict set hold_cells [get_full_name [$pin instance]] 1
  }
  set buffer_count [llength $buffers]
  if {$buffer_count == 0} {
    error "no hold buffers in $database"
  }
  set instance_count 0
  foreach inst [[block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr instance_count
    }
  }
  say [format "%d hold buffers among %d cells without fill and taps (%.1f%%)" \
    $buffer_count $instance_count [expr {100.0 * $buffer_count / $instance_count}]]

  # Follow each buffer to its worst hold path
  set records {}
  set done 0
  foreach buffer $buffers {
    lassign $buffer inst pin input output
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    set record [dict create buffer [$inst getName] timed 0 slack "" skew "" crpr "" uncertainty "" buffer_delay "" before ""]
    if {[llength $paths] > 0} {
      set path_end [lindex $paths 0]
      set start_path [[$path_end path] start_path]
      set start_pin [$start_path pin]
      set end_pin [$path_end pin]
      set start [describe_pin $start_pin]
      set end [describe_pin $end_pin]
      set launch [clock_name [get_property $path_end startpoint_clock]]
      set capture [clock_name [get_property $path_end endpoint_clock]]

      # Sum the delay of the hold buffers on the path, each with its input wire
      set points {}
      foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
      }
      set buffer_delay 0.0
      set on_path 0
      for {set index 2} {$index < [llength $points]} {incr index} {
        set point_pin [lindex $points $index 0]
        if {[$point_pin is_top_level_port] || ![$point_pin is_driver]} {
          continue
        }
        if {[dict exists $hold_cells [get_full_name [$point_pin instance]]]} {
          set buffer_delay [expr {$buffer_delay + [lindex $points $index 1] - [lindex $points [expr {$index - 2}] 1]}]
          incr on_path
        }
      }

      # Take the launch at the register clock pin, or the port's own arrival
      set launch_time ""
      set launch_pins {}
      if {[dict get $start kind] eq "port"} {
        set launch_time [expr {1e12 * [$start_path arrival]}]
      } else {
        set chain [[$path_end path] pins]
        set at [lsearch -exact $chain $start_pin]
        if {$at >= 0 && $at + 1 < [llength $chain]} {
          set launch_pins [lrange $chain [expr {$at + 1}] end]
          set launch_edge [active_edge [lindex $launch_pins 0]]
          set launch_time [clock_arrival [lindex $launch_pins 0] $launch min $launch_edge]
        }
      }

      # Give back the pessimism of the clock path that both registers share,
      # late minus early arrival at the last common pin, as the timer does
      set crpr 0.0
      set target_path [$path_end target_clk_path]
      if {$target_path ne "NULL" && $target_path ne "" && $launch ne "-"} {
        set target_pins [$target_path pins]
        foreach launch_pin $launch_pins {
          if {[lsearch -exact $target_pins $launch_pin] >= 0} {
            set late [clock_arrival $launch_pin $launch max $launch_edge]
            set early [clock_arrival $launch_pin $launch min $launch_edge]
            if {$late ne "" && $early ne ""} {
              set crpr [expr {$late - $early}]
            }
            break
          }
        }
      }
      set capture_time [expr {1e12 * [$path_end target_clk_delay]}]
      set skew ""
      set uncertainty ""
      if {$launch_time ne "" && $capture ne "-"} {
        set skew [expr {$capture_time - $crpr - $launch_time}]
        set uncertainty [expr {1e12 * ([$path_end data_required_time] - [$path_end margin] - [$path_end target_clk_delay]) + $crpr}]
      }
      set slack [get_property $path_end slack]
      dict set record timed 1
      dict set record slack $slack
      dict set record skew $skew
      dict set record crpr $crpr
      dict set record uncertainty $uncertainty
      dict set record buffer_delay $buffer_delay
      dict set record on_path $on_path
      dict set record without [expr {$slack - $buffer_delay}]
    } else {
      set start [trace_driver [$input getNet] 0]
      set loads [trace_loads [$output getNet] 0]
      set end [lindex $loads 0]
      foreach load $loads {
        if {[dict get $load sequential] || [dict get $load block] || [dict get $load kind] eq "port"} {
          set end $load
          break
        }
      }
      set launch -
      set capture -
    }
    if {$start eq "" || $end eq ""} {
      dict set record class unclassified
      dict set record launch -
      dict set record capture -
      lappend records $record
      continue
    }
    dict set record start [dict get $start name]
    dict set record start_kind [dict get $start kind]
    dict set record end [dict get $end name]
    dict set record launch $launch
    dict set record capture $capture
    dict set record class [classify $start $end $launch $capture]
    dict set record start_master [dict get $start master]
    dict set record end_instance [dict get $end instance]
    dict set record same_leaf [expr {[dict get $start clock_net] ne "" && [dict get $start clock_net] eq [dict get $end clock_net]}]
    set distance ""
    if {[dict get $start x] ne "" && [dict get $end x] ne ""} {
      set distance [expr {abs([dict get $start x] - [dict get $end x]) + abs([dict get $start y] - [dict get $end y])}]
    }
    dict set record distance $distance
    lappend records $record
    incr done
    if {$done % 500 == 0} {
      say "followed $done of $buffer_count buffers"
    }
  }

  # Time the same start and end pairs before repair, in a session of its own
  set before_prefixed ""
  if {$before_database ne ""} {
    file mkdir $report_dir
    set pair_path $report_dir/hold_pairs_$design.txt
    set pairs {}
    foreach record $records {
      if {[dict get $record timed]} {
        dict set pairs [list [dict get $record start_kind] [dict get $record start] [dict get $record end]] 1
      }
    }
    set handle [open $pair_path w]
    puts $handle [join [dict keys $pairs] \n]
    close $handle
    say "timing [dict size $pairs] start and end pairs on $before_database"
    set saved $::env(TXHM_CHECK_DB)
    set ::env(TXHM_CHECK_DB) $before_database
    set ::env(TXHM_HOLD_PAIRS) $pair_path
    set status [catch {exec [setting OPENROAD openroad] -threads $::env(THREADS) -no_init -no_splash -exit \
      [file normalize [info script]] > $pair_path.log 2>@1} message]
    set ::env(TXHM_CHECK_DB) $saved
    unset ::env(TXHM_HOLD_PAIRS)
    if {$status != 0 || ![file exists $pair_path.slack]} {
      error "the session on $before_database failed, see $pair_path.log"
    }
    set before_slack {}
    set handle [open $pair_path.slack]
    while {[gets $handle line] >= 0} {
      if {[lindex $line 0] eq "prefixed"} {
        set before_prefixed [lindex $line 1]
        continue
      }
      lassign $line start end slack
      dict set before_slack [list $start $end] $slack
    }
    close $handle
    if {$before_prefixed eq ""} {
      error "no count of hold buffer names in $pair_path.slack"
    }
    if {$before_prefixed > 0} {
      fail "$before_prefixed instances of $before_database already carry hold buffer names, so the name does not identify a repair buffer"
    }
    set missing 0
    set updated {}
    foreach record $records {
      if {[dict get $record timed]} {
        set key [list [dict get $record start] [dict get $record end]]
        if {![dict exists $before_slack $key]} {
          incr missing
        } elseif {[string is double -strict [dict get $before_slack $key]]} {
          dict set record before [dict get $before_slack $key]
        }
      }
      lappend updated $record
    }
    set records $updated
    if {$missing > 0} {
      fail "$missing buffers have no result from the session on $before_database"
    }
  }

  # Count by class and by clock pair
  set per_class {}
  set per_pair {}
  set unclassified 0
  foreach record $records {
    set class [dict get $record class]
    if {$class eq "unclassified"} {
      incr unclassified
      continue
    }
    dict lappend per_class $class $record
    dict lappend per_pair [list $class [dict get $record launch] [dict get $record capture]] $record
  }

  # Write the buffer list and the tables
  file mkdir $report_dir
  set list_path $report_dir/hold_buffers_${design}_list.txt
  set handle [open $list_path w]
  puts $handle [format "%-28s %-12s %-9s %-9s %8s %8s %7s %6s %8s %9s %5s %7s  %s -> %s" \
    buffer class launch capture slack_ps skew_ps crpr_ps unc_ps buf_ps before_ps leaf dist_um start end]
  foreach record $records {
    if {[dict get $record class] eq "unclassified"} {
      puts $handle "[dict get $record buffer] unclassified"
      continue
    }
    puts $handle [format "%-28s %-12s %-9s %-9s %8s %8s %7s %6s %8s %9s %5s %7s  %s -> %s" \
      [dict get $record buffer] [dict get $record class] [dict get $record launch] [dict get $record capture] \
      [show [dict get $record slack]] [show [dict get $record skew]] [show [dict get $record crpr]] \
      [show [dict get $record uncertainty]] [show [dict get $record buffer_delay]] \
      [show [dict get $record before]] [expr {[dict get $record same_leaf] ? "same" : "other"}] \
      [show [dict get $record distance]] [dict get $record start] [dict get $record end]]
  }
  close $handle

  set lines {}
  lappend lines "Hold buffers of $design: database $database, corner $corner"
  lappend lines "parasitics [expr {$spef eq "" ? "estimated from the placement" : $spef}]"
  if {$before_database ne ""} {
    lappend lines "before repair: $before_database, placement parasitics, $before_prefixed instances named as hold buffers"
  }
  lappend lines [format "%d hold buffers, %.1f%% of %d cells without fill and taps" \
    $buffer_count [expr {100.0 * $buffer_count / $instance_count}] $instance_count]
  lappend lines ""
  lappend lines [format "%-22s %7s %6s %9s %8s %8s %8s %9s %9s %8s" \
    class buffers share endpoints slack_ps skew_ps buf_ps without_ps before_ps met_before]
  foreach class $class_order {
    if {![dict exists $per_class $class]} {
      lappend lines [format "%-22s %7d" $class_title($class) 0]
      continue
    }
    set members [dict get $per_class $class]
    set endpoints [llength [lsort -unique [lmap record $members {dict get $record end}]]]
    set slacks {}
    set skews {}
    set delays {}
    set withouts {}
    set befores {}
    set met 0
    foreach record $members {
      foreach {key list} {slack slacks skew skews buffer_delay delays before befores} {
        if {[dict get $record $key] ne ""} {
          lappend $list [dict get $record $key]
        }
      }
      if {[dict exists $record without]} {
        lappend withouts [dict get $record without]
      }
      if {[dict get $record before] ne "" && [dict get $record before] >= 0} {
        incr met
      }
    }
    lappend lines [format "%-22s %7d %5.1f%% %9d %8s %8s %8s %9s %9s %8s" \
      $class_title($class) [llength $members] [expr {100.0 * [llength $members] / $buffer_count}] $endpoints \
      [show [median $slacks]] [show [median $skews]] [show [median $delays]] [show [median $withouts]] \
      [show [median $befores]] [expr {[llength $befores] ? $met : "-"}]]
  }
  lappend lines [format "%-22s %7d" unclassified $unclassified]

  # Recover the clock uncertainty from each path as a check of the pessimism removal
  set uncertainties [lsearch -all -inline -not -exact [lmap record $records {
    expr {[dict exists $record uncertainty] ? [dict get $record uncertainty] : ""}}] ""]
  if {[llength $uncertainties] > 0} {
    set uncertainties [lsort -real $uncertainties]
    lappend lines [format "clock uncertainty recovered from %d paths: %.1f to %.1f ps" \
      [llength $uncertainties] [lindex $uncertainties 0] [lindex $uncertainties end]]
  }
  lappend lines ""
  lappend lines [format "%-22s %-9s %-9s %7s %8s %9s" class launch capture buffers skew_ps before_ps]
  foreach class $class_order {
    foreach key [lsort [dict keys $per_pair]] {
      lassign $key pair_class launch capture
      if {$pair_class ne $class} {
        continue
      }
      set members [dict get $per_pair $key]
      set skews {}
      set befores {}
      foreach record $members {
        if {[dict get $record skew] ne ""} {
          lappend skews [dict get $record skew]
        }
        if {[dict get $record before] ne ""} {
          lappend befores [dict get $record before]
        }
      }
      lappend lines [format "%-22s %-9s %-9s %7d %8s %9s" $class_title($class) $launch $capture \
        [llength $members] [show [median $skews]] [show [median $befores]]]
    }
  }

  # Break the scan hops down by clock leaf and distance
  if {[dict exists $per_class scan]} {
    lappend lines ""
    lappend lines [format "%-28s %7s %8s %8s %9s %8s" "scan hops" buffers skew_ps dist_um before_ps met_before]
    set groups {}
    foreach record [dict get $per_class scan] {
      if {[regexp $lockup_pattern [dict get $record end_instance]]} {
        set group "into a lockup latch"
      } elseif {[regexp {^DLL} [dict get $record start_master]]} {
        set group "from a lockup latch"
      } elseif {[dict get $record same_leaf]} {
        set group "same clock leaf"
      } else {
        set group "different clock leaves"
      }
      dict lappend groups $group $record
    }
    foreach group {"same clock leaf" "different clock leaves" "into a lockup latch" "from a lockup latch"} {
      if {![dict exists $groups $group]} {
        continue
      }
      set members [dict get $groups $group]
      set skews [lsearch -all -inline -not -exact [lmap record $members {dict get $record skew}] ""]
      set distances [lsearch -all -inline -not -exact [lmap record $members {dict get $record distance}] ""]
      set befores [lsearch -all -inline -not -exact [lmap record $members {dict get $record before}] ""]
      set met [llength [lmap value $befores {if {$value >= 0} {set value} else continue}]]
      lappend lines [format "%-28s %7d %8s %8s %9s %8s" $group [llength $members] [show [median $skews]] \
        [show [median $distances]] [show [median $befores]] [expr {[llength $befores] ? $met : "-"}]]
    }
  }

  set table_path $report_dir/hold_buffers_$design.rpt
  set handle [open $table_path w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    say $line
  }
  say "wrote $table_path and $list_path"
  if {$unclassified > 0} {
    fail "$unclassified hold buffers fit no class"
  }
} message]} {
  fail "error: $message"
}

if {$failures > 0} {
  say "FAIL, $failures checks failed"
  exit 1
}
say "PASS, every hold buffer classified"
exit 0
