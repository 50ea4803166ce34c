# Threshold swaps for setup at SS

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. closure_common.tcl]

set stage_in $::env(TXHM_STAGE_IN)
set stage_out $::env(TXHM_STAGE_OUT)
set ::clock_tree_built 1
read_physical
read_libraries ss
read_db $build_dir/$stage_in.odb
read_spef $build_dir/$stage_in.spef
read_constraints

proc worst_setup {} {
  sta::arrivals_invalid
  return [expr {1e12 * [sta::worst_slack_cmd max]}]
}

# Speed the paths under the margin by moving their cells to a faster
# threshold flavor of the same footprint, so the routed wires stay valid.
# The final route can take a few ps from setup (r31: +2.9 ps at SS before
# it, -2.7 ps after), and sign-off read r30's setup 5 ps below this stage's
# timer, hence the margin. On each path the slowest flavor nearest the
# endpoint goes first. A cell whose hold slack at SS is under the guard is
# left, and SLVT buffers stay barred as in the rest of the flow.
# Paths from the ports get a wider margin. Their budgets count from the
# register nearest the mean clock arrival, and with the partitions' own
# registers in view, as in the flat check, that register comes later: in
# r31 it was a partition register at 520.1 ps against the top's mean of
# 492.7, and res_ready's paths that met by 17 ps here missed by 10 ps flat.
set setup_margin_ps 10.0
set port_margin_ps 35.0
set hold_guard_ps 20.0
set faster {R L L SL}

proc short_paths {} {
  global setup_margin_ps port_margin_ps
  sta::arrivals_invalid
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max $port_margin_ps \
      -group_path_count 2000 -endpoint_path_count 1] {
    if {[get_property $end slack] < $setup_margin_ps || [[get_property $end startpoint] is_top_level_port]} {
      lappend ends $end
    }
  }
  return $ends
}

set setup [worst_setup]
puts [format "eco_setup: setup at SS %.1f ps" $setup]
report_checks -path_delay max -format end -group_path_count 10
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set ends [short_paths]
  if {[llength $ends] == 0} {
    break
  }
  set paths {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins [get_full_name $pin] [get_property $pin direction]
    }
    if {[lindex $pins end-1] eq $endpoint} {
      set pins [lreverse $pins]
      set order {direction name}
    } elseif {[lindex $pins 0] eq $endpoint} {
      set order {name direction}
    } else {
      error "eco_setup: the path to $endpoint neither starts nor ends at it"
    }
    set outputs {}
    foreach $order $pins {
      if {$direction eq "output"} {
        lappend outputs $name
      }
    }
    lappend paths $outputs
  }

  # Walk each path back to its launching register, and pick its first RVT
  # cell, or else its first LVT cell
  set picks {}
  foreach outputs $paths {
    set best {}
    foreach pin_name $outputs {
      set inst [get_cells -of_objects [get_pins $pin_name]]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
        break
      }
      if {[dict exists $picks $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
        continue
      }
      if {$flavor eq "L" && [string match BUF* $master]} {
        continue
      }
      if {[get_property [get_pins $pin_name] slack_min] < $hold_guard_ps} {
        continue
      }
      if {$best eq "" || ($flavor eq "R" && [lindex $best 2] eq "L")} {
        set best [list $name "$base[dict get $faster $flavor]" $flavor]
      }
    }
    if {$best ne ""} {
      dict set picks [lindex $best 0] [lindex $best 1]
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name target} $picks {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  }
  incr swapped [dict size $picks]
  set setup [worst_setup]
  puts [format "eco_setup: round %d, %d endpoints under their margin, %d cells faster, setup %.1f ps" \
    $round [llength $ends] [dict size $picks] $setup]
}
puts [format "eco_setup: %d cells swapped, setup at SS %.1f ps" $swapped $setup]
report_checks -path_delay max -format end -group_path_count 10

# Pass the routed parasitics on with the database, since no wire changed
write_stage $stage_out
file copy -force $build_dir/$stage_in.spef $build_dir/$stage_out.spef
if {$setup < 0} {
  error [format "eco_setup: setup at SS %.1f ps after the swaps" $setup]
}
