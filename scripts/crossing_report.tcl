# Timing between clk_core and the divided clocks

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
if {$design eq "txhm_top"} {
  set level_clocks {clk_core clk_div4}
} else {
  set level_clocks {clk_core clk_div2 clk_div4}
}

proc say {message} {
  global lines
  puts "crossing_report: $message"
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
  set path $report_dir/crossing_$corner.rpt
  set out [open $path w]
  puts $out [join $lines "\n"]
  close $out
  puts "crossing_report: wrote $path"
  if {$failures > 0} {
    puts "crossing_report: FAIL, $failures checks failed"
    exit 1
  }
  puts "crossing_report: PASS, all checks passed"
  exit 0
}

proc instance_of {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$cut - 1}]]
}

# Give each register the clock at its clock pin, the divided one where the master also arrives
proc register_clocks {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [[$instance cell] name]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set generated [lsearch -all -inline -not -exact $clocks clk_core]
    if {[llength $generated] == 1} {
      dict set found [get_full_name $instance] [lindex $generated 0]
    } elseif {[llength $generated] == 0 && "clk_core" in $clocks} {
      dict set found [get_full_name $instance] clk_core
    }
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

  # Find the capture registers that each clock reaches through logic alone
  set register_clock [register_clocks]
  set wired {}
  dict for {name clock} $register_clock {
    if {$clock ni $level_clocks} {
      continue
    }
    set data {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SE SI}} {
        lappend data $pin
      }
    }
    if {[llength $data] == 0} {
      continue
    }
    # A pin tied to a constant is its own startpoint, as is the D pin of each
    # reset synchronizer's first stage, which samples a tied 1: skip them, or
    # the register counts as wired to itself though no path is timed.
    set data_names [lmap pin $data {get_full_name $pin}]
    set launch_clocks {}
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {$start_name in $data_names} {
        continue
      }
      set start_name [instance_of $start_name]
      if {[dict exists $register_clock $start_name]} {
        dict set launch_clocks [dict get $register_clock $start_name] 1
      }
    }
    foreach launch [dict keys $launch_clocks] {
      dict set wired "$launch $clock" $name 1
    }
  }

  # Time every ordered pair and compare the timed registers with the wired ones
  say [format "%-10s %-10s %9s %12s %9s %12s %7s" launch capture setup_ends worst_setup hold_ends worst_hold wired]
  foreach launch $level_clocks {
    foreach capture $level_clocks {
      set key "$launch $capture"
      set wired_ends [expr {[dict exists $wired $key] ? [dict get $wired $key] : {}}]
      set row [list $launch $capture]
      set missing {}
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set timed {}
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          dict set timed [instance_of [get_full_name [get_property $end endpoint]]] 1
        }
        set untimed 0
        dict for {name flag} $wired_ends {
          if {![dict exists $timed $name]} {
            incr untimed
            if {[llength $missing] < 3} {
              lappend missing "$name ([expr {$side eq "max" ? "setup" : "hold"}])"
            }
          }
        }
        lappend row [llength $ends] $worst $untimed
      }
      lassign $row launch capture setup_count setup_worst setup_untimed hold_count hold_worst hold_untimed
      say [format "%-10s %-10s %9d %12s %9d %12s %7d" $launch $capture $setup_count \
        [expr {$setup_worst eq "" ? "-" : [format %.1f $setup_worst]}] $hold_count \
        [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}] [dict size $wired_ends]]
      if {$setup_untimed > 0 || $hold_untimed > 0} {
        fail "$launch to $capture: $setup_untimed wired registers untimed for setup, $hold_untimed for hold, first [join $missing {, }]"
      }
      if {[dict size $wired_ends] > 0 && ($setup_count == 0 || $hold_count == 0)} {
        fail "$launch to $capture: wired but missing from the timing report"
      }
      if {$setup_worst ne "" && $setup_worst < 0} {
        fail [format "%s to %s setup slack %.1f ps" $launch $capture $setup_worst]
      }
      if {$hold_worst ne "" && $hold_worst < 0} {
        fail [format "%s to %s hold slack %.1f ps" $launch $capture $hold_worst]
      }
    }
  }
  # Bound the asynchronous crossings, each by its set_max_delay
  if {$design eq "txhm_top"} {
    say [format "%-10s %-10s %9s %12s" async_from async_to ends worst_bound]
    set async_count 0
    foreach launch {clk_smp pclk clk_core clk_div4} {
      foreach capture {clk_smp pclk clk_core clk_div4} {
        if {$launch eq $capture || ($launch ni {clk_smp pclk} && $capture ni {clk_smp pclk})} {
          continue
        }
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set worst ""
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        say [format "%-10s %-10s %9d %12.1f" $launch $capture [llength $ends] $worst]
        incr async_count
        if {$worst < 0} {
          fail [format "%s to %s bound missed by %.1f ps" $launch $capture [expr {-$worst}]]
        }
      }
    }
    if {$async_count == 0} {
      fail "no asynchronous crossing timed"
    }
  }
  if {[dict size $wired] == 0} {
    fail "no register path found between [join $level_clocks {, }]"
  }
  set crossings 0
  dict for {key names} $wired {
    if {[lindex $key 0] ne [lindex $key 1]} {
      incr crossings
    }
  }
  if {$crossings == 0} {
    fail "no crossing between [join $level_clocks {, }]"
  }
} message]} {
  fail "error: $message"
}
if {$failures == 0} {
  pass "every wired pair timed, no negative slack"
}
finish
