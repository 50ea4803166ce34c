# As-built figures of one level

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(TXHM_AS_BUILT_DB)

proc say {key args} {
  puts "as_built: $key [join $args]"
}

proc um {value} {
  return [format %.3f $value]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc area_um2 {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Cell kinds by master name, as the kit names them
proc cell_kind {name} {
  if {[regexp {^(FILLER|DECAP)} $name]} { return fill }
  if {[regexp {^TAPCELL} $name]} { return tap }
  if {[regexp {^(BUFx|HB[0-9])} $name]} { return buffer }
  if {[regexp {^(INVx|CKINVDCx)} $name]} { return inverter }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^SDF} $name]} { return scan_flop }
  if {[regexp {^(DFF|ASYNC_DFF)} $name]} { return flop }
  if {[regexp {^(DHL|DLL)} $name]} { return latch }
  return logic
}

proc vt_flavor {name} {
  foreach {suffix flavor} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $name]} {
      return $flavor
    }
  }
  return other
}

# The resizer names every hold repair buffer "hold" and a number, in the module
# of the net that it splits, so the leaf name tells it from other buffers
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

proc is_sram {master} {
  global sram_masters
  return [expr {[info exists sram_masters] && [$master getName] in $sram_masters}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk a clock tree from its root net through buffers and inverters. Sinks are
# sorted by kind, and the outputs of clock gates and other logic on the tree
# are handed back as roots of their own trees. An inverter or buffer with its
# output open is a dummy load that the tree builder adds for balance.
proc walk_tree {root_net} {
  set tally [dict create nets 0 registers 0 gates 0 logic 0 macros 0 partitions 0 data 0 loads 0]
  set buffers {}
  set children {}
  set pending [list $root_net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict incr tally nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr tally [expr {[is_sram $master] ? "macros" : "partitions"}]
        continue
      }
      set kind [cell_kind [$master getName]]
      set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      set output [driver_output $inst]
      if {$kind in {buffer inverter}} {
        dict incr buffers [$master getName]
        if {$output eq "NULL"} {
          dict incr tally loads
        } else {
          lappend pending $output
        }
      } elseif {$kind eq "gate" && $clock_pin} {
        dict incr tally gates
        if {$output ne "NULL"} {
          lappend children [list gate $inst $output]
        }
      } elseif {$clock_pin} {
        dict incr tally registers
      } elseif {$kind eq "logic" && $output ne "NULL" && [reaches_clock_pin $output 0]} {
        dict incr tally logic
        lappend children [list logic $inst $output]
      } else {
        dict incr tally data
      }
    }
  }
  return [list $tally $buffers $children]
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tell clock logic from a clock used as data: logic drives a clock pin,
# directly or through buffers
proc reaches_clock_pin {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[cell_kind [$master getName]] in {buffer inverter}} {
      set output [driver_output [$iterm getInst]]
      if {$output ne "NULL" && [reaches_clock_pin $output [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

if {[catch {
  # Load the database and the constraints, which name the clocks
  say database $database
  if {![file exists $database]} {
    error "no database $database"
  }
  read_physical
  load_stage $database ss
  say design $design

  # Measure the outline
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
  lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set core_area [expr {$core_width * $core_height}]
  say die_um [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]
  say core_um [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]
  say die_area_um2 [format %.1f [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]]
  say core_area_um2 [format %.1f $core_area]
  say aspect core [format %.3f [expr {$core_height / $core_width}]] \
    die [format %.3f [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]]

  # Sum the rows, which are cut around the macros and their halos
  set row_area 0.0
  set row_levels {}
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    dict set row_levels [um $y0] 1
  }
  set row_height [to_um [[[lindex [[block] getRows] 0] getSite] getHeight]]
  say rows count [llength [[block] getRows]] levels [dict size $row_levels] \
    height_um [um $row_height] area_um2 [format %.1f $row_area]

  # Sort and count the instances
  foreach name {instances standard tap fill macro partition buffer inverter clock_buffer hold_buffer
      flop scan_flop latch lockup_latch gate SLVT LVT RVT other} {
    set count($name) 0
  }
  foreach name {standard tap fill macro partition} {
    set area($name) 0.0
  }
  set blocks {}
  foreach inst [[block] getInsts] {
    incr count(instances)
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[is_sram $master] ? "macro" : "partition"}]
      incr count($kind)
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set area($kind) [expr {$area($kind) + ($x1 - $x0) * ($y1 - $y0)}]
      lappend blocks [list [$inst getName] $inst $kind]
      continue
    }
    set name [$master getName]
    set kind [cell_kind $name]
    if {$kind in {tap fill}} {
      incr count($kind)
      set area($kind) [expr {$area($kind) + [area_um2 $master]}]
      continue
    }
    incr count(standard)
    set area(standard) [expr {$area(standard) + [area_um2 $master]}]
    incr count([vt_flavor $name])
    if {$kind in {buffer inverter flop scan_flop latch gate}} {
      incr count($kind)
    }
    if {$kind eq "buffer" && [is_hold_buffer $inst]} {
      incr count(hold_buffer)
    }
    if {$kind eq "latch" && [regexp {(^|/)scan_lockup_[0-9_]+$} [$inst getName]]} {
      incr count(lockup_latch)
    }
  }
  say cells instances $count(instances) standard $count(standard) tap $count(tap) fill $count(fill) \
    macro $count(macro) partition $count(partition)
  say kinds buffer $count(buffer) inverter $count(inverter) hold_buffer $count(hold_buffer) \
    flop $count(flop) scan_flop $count(scan_flop) latch $count(latch) lockup_latch $count(lockup_latch) \
    clock_gate $count(gate)
  say vt SLVT $count(SLVT) LVT $count(LVT) RVT $count(RVT) other $count(other)
  say area_um2 standard [format %.1f $area(standard)] tap [format %.1f $area(tap)] \
    fill [format %.1f $area(fill)] macro [format %.1f $area(macro)] partition [format %.1f $area(partition)]

  # Utilization of the core by cells, taps and macros with fill left out, as
  # the final stage reports it, and of the rows by cells and taps
  set placed [expr {$area(standard) + $area(tap)}]
  say utilization_pct core [format %.1f [expr {100.0 * ($placed + $area(macro) + $area(partition)) / $core_area}]] \
    rows [format %.1f [expr {100.0 * $placed / $row_area}]]

  # Count the routed nets
  set routed 0
  set signal_nets 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  say routing nets $signal_nets routed $routed

  # List the macros and partitions
  foreach item [lsort -index 0 $blocks] {
    lassign $item name inst kind
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    say block $name [[$inst getMaster] getName] $kind [$inst getOrient] \
      [um $x0] [um $y0] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [$inst getPlacementStatus]
  }

  # Count the pins by die edge and layer
  set signal_ports 0
  set pin_groups {}
  set supply_groups {}
  foreach bterm [[block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
      incr signal_ports
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          dict incr supply_groups "[$bterm getName] $layer"
          continue
        }
        set edge inside
        if {abs($x0 - $die_x0) < 1e-3} { set edge west }
        if {abs($x1 - $die_x1) < 1e-3} { set edge east }
        if {abs($y0 - $die_y0) < 1e-3} { set edge south }
        if {abs($y1 - $die_y1) < 1e-3} { set edge north }
        dict incr pin_groups "$edge $layer"
      }
    }
  }
  say ports signal $signal_ports
  dict for {group total} $pin_groups {
    say pins {*}$group $total
  }
  dict for {group total} $supply_groups {
    say supply_pins {*}$group $total
  }

  # Find the boxes of the macros and their halos, to tell the straps of a macro
  # grid from those of the core grid
  set halo [expr {[info exists macro_halo] ? [to_dbu $macro_halo] : 0}]
  set keep_outs {}
  foreach item $blocks {
    set box [[lindex $item 1] getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  # Measure the power grid straps and count the vias, by net and layer
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "no special net $net_name"
    }
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          dict incr vias $pair
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set dx [expr {[$sbox xMax] - [$sbox xMin]}]
        set dy [expr {[$sbox yMax] - [$sbox yMin]}]
        if {$dx >= $dy} {
          set direction horizontal
          set width $dy
          set center [expr {[$sbox yMin] + [$sbox yMax]}]
          set length $dx
        } else {
          set direction vertical
          set width $dx
          set center [expr {[$sbox xMin] + [$sbox xMax]}]
          set length $dy
        }
        set grid_name core
        set group core
        set index 0
        foreach keep_out $keep_outs {
          lassign $keep_out x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            set grid_name macro
            set group $index
            break
          }
          incr index
        }
        set key "$layer $direction [$sbox getWireShapeType] $grid_name"
        dict lappend straps $key [list $group $center $width $length]
      }
    }
    if {[dict size $straps] == 0} {
      error "$net_name has no special wires"
    }
    dict for {key shapes} $straps {
      lassign $key layer direction kind grid_name
      set centers {}
      set widths {}
      set length 0
      foreach shape $shapes {
        lassign $shape group center width shape_length
        dict set centers $group $center 1
        dict incr widths $width
        incr length $shape_length
      }

      # Count a strap once however often it is cut, and take the pitch between
      # neighboring straps of the net in the core grid or over one macro, the
      # most common first
      set strap_count 0
      set steps {}
      dict for {group places} $centers {
        set positions [lsort -integer [dict keys $places]]
        incr strap_count [llength $positions]
        for {set index 1} {$index < [llength $positions]} {incr index} {
          dict incr steps [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
        }
      }
      set pitches {}
      foreach {step seen} [lsort -stride 2 -index 1 -integer -decreasing $steps] {
        lappend pitches [um [to_um [expr {$step / 2.0}]]]:$seen
      }
      set common_widths {}
      foreach {width seen} [lsort -stride 2 -index 1 -integer -decreasing $widths] {
        lappend common_widths [um [to_um $width]]:$seen
      }
      say strap $net_name $layer $direction [string tolower $kind] grid $grid_name straps $strap_count \
        shapes [llength $shapes] width [join $common_widths ,] \
        pitch [expr {[llength $pitches] ? [join $pitches ,] : "-"}] length_um [format %.1f [to_um $length]]
    }
    dict for {pair total} $vias {
      say via $net_name $pair $total
    }
  }

  # Find the clock sources that the constraints name
  set clock_at {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_at [get_full_name $source] [get_name $clock]
    }
  }

  # Walk the trees from each clock port, then from the gates and muxes on them
  set roots {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[dict exists $clock_at $name] && [$bterm getNet] ne "NULL"} {
      lappend roots [list port $name [$bterm getNet] -]
    }
  }
  if {[llength $roots] == 0} {
    error "no clock port among the constraints' clock sources"
  }
  set walked {}
  set feeders {}
  set trees {}
  while {[llength $roots] > 0} {
    lassign [lindex $roots 0] kind name net parent
    set roots [lrange $roots 1 end]
    dict lappend feeders $name $parent
    if {[dict exists $walked [$net getName]]} {
      continue
    }
    dict set walked [$net getName] 1
    lassign [walk_tree $net] tally buffers children
    lappend trees [list $name $kind $tally $buffers]
    foreach child $children {
      lassign $child child_kind inst output
      set pin_name [[[driver_iterm $output] getMTerm] getName]
      lappend roots [list $child_kind [$inst getName]/$pin_name $output $name]
    }
  }

  # Report each tree once, with every tree that feeds it
  foreach tree $trees {
    lassign $tree name kind tally buffers
    set clocks [expr {[dict exists $clock_at $name] ? [join [dict get $clock_at $name] ,] : "-"}]
    set total_buffers 0
    dict for {master total} $buffers {
      incr total_buffers $total
    }
    incr count(clock_buffer) $total_buffers
    say clock_tree $name kind $kind clocks $clocks from [join [lsort -unique [dict get $feeders $name]] ,] \
      buffers $total_buffers {*}[concat {*}[lmap key {nets loads registers gates logic macros partitions data} \
        {list $key [dict get $tally $key]}]]
    dict for {master total} $buffers {
      say clock_buffer $name $master $total
    }
  }
  say clock_buffers $count(clock_buffer)
} message]} {
  puts "as_built: FAIL error: $message"
  exit 1
}
puts "as_built: done"
