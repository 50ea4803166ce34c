# Hold repair by threshold swap

# Slow the hold paths that miss by moving their cells to a slower threshold
# flavor of the same footprint. The flavors of a cell share their pin and
# obstruction shapes, so the routed wires stay valid and no reroute follows.
# A cell is only moved while the paths through it keep a setup slack of at
# least the guard at this corner. Returns the number of cells swapped.
proc swap_hold_cells {margin_ps guard_ps {rounds 20}} {
  set slower {SL L L R}
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # Read the output pins of each failing path before anything else is
    # timed, because a later query leaves the found paths stale
    set paths {}
    foreach end $ends {
      set outputs {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths [lreverse $outputs]
    }

    # Pick on each path the cell nearest its end that can be slowed
    set picks {}
    foreach outputs $paths {
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $picks $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor] ||
            [regexp {^(DFF|SDF|ICG|DLL)} $master]} {
          continue
        }
        if {[get_property $pin slack_max] < $guard_ps} {
          continue
        }
        set target [lindex [get_lib_cells -quiet "*/$base[dict get $slower $flavor]"] 0]
        if {$target eq ""} {
          continue
        }
        dict set picks $name $target
        break
      }
    }
    set moved 0
    dict for {name target} $picks {
      replace_cell [get_cells $name] $target
      incr moved
    }
    incr swapped $moved
    puts [format "eco: hold swap round %d, %d endpoints under %.0f ps, %d cells slowed" $round [llength $ends] $margin_ps $moved]
    if {$moved == 0} {
      break
    }
  }
  return $swapped
}
