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
    # Retime in full: after replace_cell the worst slack that OpenSTA keeps
    # can be stale (on r25's top it read -524.6 ps of setup after three swaps,
    # where every path still had +244.6 ps)
    sta::arrivals_invalid
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # Read the output pins of each failing path before anything else is
    # timed, because a later query leaves the found paths stale. The pins
    # are put in order from the endpoint back, whichever order the path
    # gives them in.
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
        error "eco: the path to $endpoint neither starts nor ends at it"
      }
      set outputs {}
      foreach $order $pins {
        if {$direction eq "output"} {
          lappend outputs $name
        }
      }
      lappend paths $outputs
    }

    # Pick on each path the cell nearest its end that can be slowed. The walk
    # stops at the launching register, partition or SRAM: with propagated
    # clocks a path's pins go on back through the launch clock tree, and a
    # slower clock buffer would move every register on its branch.
    set picks {}
    foreach outputs $paths {
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
          break
        }
        if {[dict exists $picks $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} {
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
  sta::arrivals_invalid
  return $swapped
}
