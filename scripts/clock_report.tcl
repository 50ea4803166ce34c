# Clock tree insertion and skew

source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database $::env(TXHM_CHECK_DB)
set corner [setting TXHM_CHECK_CORNER ss]
set spef [string map [list %corner% $corner] [setting TXHM_CHECK_SPEF ""]]
set report_dir [setting TXHM_CHECK_REPORTS $build_dir/reports]
set failures 0
set lines {}

# Set the limits, in ps
set insertion_limit [dict create clk_core 595.0 clk_div2 715.0 clk_div4 715.0]
set crossing_limit 100.0
set level_limit 100.0

# The partition holds each domain to 80 ps. The top holds its own registers
# and the partitions' together to 100 ps, the limit across the hierarchy.
if {$design eq "txhm_top"} {
  set level_clocks {clk_core clk_div4}
  set skew_limit 100.0
} else {
  set level_clocks {clk_core clk_div2 clk_div4}
  set skew_limit 80.0
}

proc say {message} {
  global lines
  puts "clock_report: $message"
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
  set path $report_dir/clock_$corner.rpt
  set out [open $path w]
  puts $out [join $lines "\n"]
  close $out
  puts "clock_report: wrote $path"
  if {$failures > 0} {
    puts "clock_report: FAIL, $failures checks failed"
    exit 1
  }
  puts "clock_report: PASS, all checks passed"
  exit 0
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

# Read the Liberty view's clock insertion of a hardened block, in ps
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$path is not in ps"
  }
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "no clk_core pin in $path"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;.*?cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $body -> values]} {
      error "no ${kind}_clock_tree_path on clk_core in $path"
    }
    set numbers {}
    foreach value [split $values ", "] {
      if {$value ne ""} {
        lappend numbers [expr {double($value)}]
      }
    }
    dict set found $kind [tcl::mathfunc::$kind {*}$numbers]
  }
  return $found
}

if {[catch {
  # Load the database with its tree, one corner a session
  say "database $database, corner $corner"
  if {![file exists $database]} {
    error "no database $database"
  }
  read_physical
  set ::clock_tree_built 1
  load_stage $database $corner

  # Apply a deliberate fault when one is given
  if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
    say "applying $::env(TXHM_CHECK_FAULT)"
    source $::env(TXHM_CHECK_FAULT)
  }

  # Read the extracted parasitics, or estimate them from the placement
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
    say "parasitics $spef"
  } else {
    estimate_parasitics -placement
    say "parasitics estimated from the placement, clock wires on M5"
  }
  sta::worst_slack_cmd max

  # Collect the late arrival at every register clock pin
  set arrival {}
  set register_clock {}
  set several 0
  set unclocked 0
  set edgeless 0
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [[$instance cell] name]] || [[$instance cell] name] eq "txhm_chan"} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [lindex [skew_edge $vertex] 0]
    if {$edge eq ""} {
      incr edgeless
      continue
    }
    set clocks [late_arrivals $pin $edge]
    # A divided register also sees its master through the gate, so the generated clock wins
    set generated [lsearch -all -inline -not -exact [dict keys $clocks] clk_core]
    if {[llength $generated] > 1} {
      incr several
      continue
    }
    if {[llength $generated] == 1} {
      set clock [lindex $generated 0]
    } elseif {[dict exists $clocks clk_core]} {
      set clock clk_core
    } else {
      incr unclocked
      continue
    }
    set name [get_full_name $pin]
    dict set arrival $name [dict get $clocks $clock]
    dict set register_clock $name $clock
    dict lappend members $clock $name
  }
  if {$several > 0} {
    fail "$several register clock pins reached by more than one divided clock"
  }
  if {$unclocked > 0} {
    fail "$unclocked register clock pins reached by no propagated clock"
  }
  if {$edgeless > 0} {
    fail "$edgeless register clock pins launch nothing"
  }

  # Add each partition's registers to clk_core at the top, at the pin's arrival
  # plus the view's clock insertion with the late derate
  if {$design eq "txhm_top"} {
    set view [lsearch -inline -glob [dict get $macro_libs $corner] */txhm_chan_$corner.lib]
    if {$view eq ""} {
      error "no partition view among the libraries of $corner"
    }
    set insertion [view_insertion $view]
    if {[dict get $insertion max] <= 0.0} {
      fail "partition view $view has no clock insertion, written before its tree"
    }
    foreach part {u_chan0 u_chan1 u_chan2 u_chan3} {
      set at_pin [dict get [late_arrivals [get_pins $part/clk_core] rise] clk_core]
      dict set partition_pins $part $at_pin
      foreach kind {min max} {
        set name "$part registers, $kind"
        set time [expr {$at_pin + (1.0 + $ocv_derate) * [dict get $insertion $kind]}]
        dict set arrival $name $time
        dict lappend members clk_core $name
      }
    }
  }

  # Check insertion and skew of each clock
  say [format "%-10s %8s %10s %10s %10s %10s" clock registers min_ps mean_ps max_ps skew_ps]
  set seen [dict keys $members]
  foreach clock [lsort -unique [concat $level_clocks $seen]] {
    if {![dict exists $members $clock]} {
      fail "$clock reaches no register"
      continue
    }
    set times [lmap name [dict get $members $clock] {dict get $arrival $name}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set clock_mean $clock $mean
    say [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    set names [dict get $members $clock]
    say "  earliest [lindex $names [lsearch -exact $times $low]], latest [lindex $names [lsearch -exact $times $high]]"
    if {$clock ni $level_clocks} {
      say "note $clock is not a clk_core clock, so no limit applies"
      continue
    }
    set limit [dict get $insertion_limit $clock]
    if {$corner ne "ss"} {
      say [format "note %s insertion %.1f ps at %s, limit applies at ss" $clock $high $corner]
    } elseif {$high > $limit} {
      fail [format "%s insertion %.1f ps over %.0f ps" $clock $high $limit]
    } else {
      pass [format "%s insertion %.1f ps within %.0f ps" $clock $high $limit]
    }
    if {$high - $low > $skew_limit} {
      set outside 0
      foreach time $times {
        if {$time < $high - $skew_limit} {
          incr outside
        }
      }
      fail [format "%s skew %.1f ps over %.0f ps, %d registers more than %.0f ps before the latest" \
        $clock [expr {$high - $low}] $skew_limit $outside $skew_limit]
    } else {
      pass [format "%s skew %.1f ps within %.0f ps" $clock [expr {$high - $low}] $skew_limit]
    }
  }

  # Pair every capture register with the registers of other clocks in its fan-in
  set pairs {}
  set worst {}
  dict for {name clock} $register_clock {
    if {$clock ni $level_clocks} {
      continue
    }
    set instance [[sta::find_pin $name] instance]
    set data {}
    foreach pin [get_pins -of_objects [get_cells [get_full_name $instance]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SE SI}} {
        lappend data $pin
      }
    }
    if {[llength $data] == 0} {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {![dict exists $register_clock $start_name]} {
        continue
      }
      set start_clock [dict get $register_clock $start_name]
      if {$start_clock eq $clock || $start_clock ni $level_clocks} {
        continue
      }
      set key "$start_clock $clock"
      set skew [expr {[dict get $arrival $name] - [dict get $arrival $start_name]}]
      dict incr pairs $key
      if {![dict exists $worst $key] || abs($skew) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $skew $start_name $name]
      }
    }
  }

  # Check the skew at the crossings
  say [format "%-10s %-10s %8s %10s  %s" launch capture pairs skew_ps "worst pair"]
  foreach launch $level_clocks {
    foreach capture $level_clocks {
      set key "$launch $capture"
      if {$launch eq $capture || ![dict exists $pairs $key]} {
        continue
      }
      lassign [dict get $worst $key] skew start_name end_name
      say [format "%-10s %-10s %8d %10.1f  %s -> %s" $launch $capture [dict get $pairs $key] $skew $start_name $end_name]
      if {abs($skew) > $crossing_limit} {
        fail [format "%s to %s skew %.1f ps over %.0f ps" $launch $capture $skew $crossing_limit]
      } else {
        pass [format "%s to %s skew within %.0f ps at %d register pairs" $launch $capture $crossing_limit [dict get $pairs $key]]
      }
    }
  }
  if {[dict size $pairs] == 0} {
    fail "no register pair crosses between [join $level_clocks {, }]"
  }

  # Compare each partition's mean register arrival with the top's own
  if {$design eq "txhm_top"} {
    set view_late [expr {(1.0 + $ocv_derate) * ([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
    set own {}
    foreach name [dict get $members clk_core] {
      if {![string match "u_chan* registers, *" $name]} {
        lappend own [dict get $arrival $name]
      }
    }
    set top_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    foreach part {u_chan0 u_chan1 u_chan2 u_chan3} {
      set at_pin [dict get $partition_pins $part]
      set level_skew [expr {$at_pin + $view_late - $top_mean}]
      say [format "%s clk_core pin %.1f ps, view insertion %.1f-%.1f ps, partition mean %.1f ps, top mean %.1f ps" \
        $part $at_pin [dict get $insertion min] [dict get $insertion max] \
        [expr {$at_pin + $view_late}] $top_mean]
      if {abs($level_skew) > $level_limit} {
        fail [format "%s registers %.1f ps from the top's, over %.0f ps" $part $level_skew $level_limit]
      } else {
        pass [format "%s registers %.1f ps from the top's, within %.0f ps" $part $level_skew $level_limit]
      }
    }
  }
} message]} {
  fail "error: $message"
}
finish
