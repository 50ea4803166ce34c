# ECO netlist tracking, parasitics of changed nets and reroute

# Time the routed database with the SPEF that was extracted from it when it was
# written, not with a fresh extraction. Extraction rewrites every wire of the
# session's database and drops the router's patches (63,701 on r21's top, half
# of the wire data), so a session that extracts can no longer write a clean
# database.
proc read_routed_parasitics {spef {changed {}}} {
  global build_dir
  if {[llength $changed] == 0} {
    estimate_parasitics -placement
    set file $spef
  } else {
    # Give the nets that earlier sessions changed their placement estimates in
    # place of the routed wires that no longer reach their pins. Both go in
    # one file, because a second read_spef replaces the first.
    set names {}
    foreach name $changed {
      dict set names [string map {\\ {}} $name] 1
    }
    set estimate $build_dir/eco_estimate.spef
    estimate_parasitics -placement -spef_file $estimate
    set file $build_dir/eco_parasitics.spef
    puts "eco: [filter_spef $spef $file $names 0] routed nets kept"
    puts "eco: [append_spef_nets $estimate $file $names] changed nets estimated"
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $file
  }
  puts "eco: read $file"
}

# Return a SPEF file's capacitance and resistance units in farad and ohm
proc spef_units {file} {
  set scale {PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3}
  set channel [open $file r]
  set units {}
  while {[gets $channel line] >= 0 && [dict size $units] < 2} {
    if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind [expr {$value * [dict get $scale [string toupper $unit]]}]
    }
  }
  close $channel
  return $units
}

# Append the named nets of a SPEF file without a name map to another, in the
# target's units
proc append_spef_nets {source target names} {
  set from [spef_units $source]
  set to [spef_units $target]
  set cap_scale [expr {[dict get $from C] / [dict get $to C]}]
  set res_scale [expr {[dict get $from R] / [dict get $to R]}]
  set input [open $source r]
  set output [open $target a]
  set copy 0
  set count 0
  set section ""
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      error "eco: $source has a name map"
    }
    if {[string match {\*D_NET *} $line]} {
      set fields [split $line " "]
      set copy [dict exists $names [string map {\\ {}} [lindex $fields 1]]]
      if {$copy} {
        incr count
        set line [join [lreplace $fields end end [expr {[lindex $fields end] * $cap_scale}]] " "]
      }
    } elseif {$copy && [string match {\**} $line]} {
      set section $line
    } elseif {$copy && [llength [set fields [split [string trim $line] " "]]] >= 3} {
      set scale [expr {$section eq "*RES" ? $res_scale : $cap_scale}]
      set line [join [lreplace $fields end end [expr {[lindex $fields end] * $scale}]] " "]
    }
    if {$copy} {
      puts $output $line
    }
    if {$line eq "*END"} {
      set copy 0
    }
  }
  close $input
  close $output
  return $count
}

# Copy a SPEF file with only the nets named (keep 1) or all but them (keep 0)
proc filter_spef {source target names keep} {
  set input [open $source r]
  set output [open $target w]
  set map {}
  set in_map 0
  set copy 1
  set count 0
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    } elseif {[string match {\*D_NET *} $line]} {
      set in_map 0
      set net [lindex [split $line] 1]
      if {[dict exists $map $net]} {
        set net [dict get $map $net]
      }
      set copy [expr {[dict exists $names [string map {\\ {}} $net]] == $keep}]
      incr count $copy
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    }
    if {$copy} {
      puts $output $line
    }
    if {$line eq "*END"} {
      set copy 1
    }
  }
  close $input
  close $output
  return $count
}

# Note each cell's master and place, and each signal net's pins
proc note_netlist {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# List the signal nets whose pins changed, or sit on a cell that is new,
# resized or moved
proc changed_nets {before} {
  lassign $before cells nets
  lassign [note_netlist] cells_now nets_now
  set changed {}
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed [$net getName] 1
    }
  }
  dict for {name shape} $cells_now {
    if {[dict exists $cells $name] && [dict get $cells $name] eq $shape} {
      continue
    }
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Lock every cell that kept its master, so that legalization moves only new
# and resized cells
proc legalize_changed_cells {before} {
  set cells [lindex $before 0]
  set locked {}
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr count
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $count new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Route the whole block again from a fresh global route. Rerouting only the
# changed nets kept the other wires, but the detailed router still builds and
# checks every worker in its first pass and rips up every net in its second
# and third (100 CPU-minutes for the first pass with 66 nets changed, 123 for
# a full route's), and with a single first pass 65 of 1,101 changed nets were
# left with pins unreached (DRT-0206).
proc reroute_block {stage_out} {
  set unrouted 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: unrouted $unrouted nets"
  apply_route_adjustment
  global_route -congestion_iterations 50 -congestion_report_file [report_file ${stage_out}_congestion.rpt]
  detailed_route \
    -output_drc [report_file ${stage_out}_drc.rpt] -droute_end_iter 64 -or_seed 7 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing"
  set antennas [check_antennas -report_file [report_file ${stage_out}_antennas.rpt]]
  puts "eco: $antennas nets with antenna violations"
  return [list $violations $antennas]
}

# Route the block once, write the database before extraction, which drops
# the router's patches, and time it. A violation left stops the stage.
proc reroute_and_write {stage_out title} {
  global build_dir
  lassign [reroute_block $stage_out] violations antennas
  write_stage $stage_out
  file delete $build_dir/$stage_out.eco_nets
  extract_routed $build_dir/$stage_out.spef
  report_stage_timing $stage_out $title
  if {$violations > 0 || $antennas > 0} {
    error "eco: the reroute left $violations routing and $antennas antenna violations"
  }
}

# Write the names of nets for a later session
proc write_net_list {file names} {
  set channel [open $file w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
}

proc read_net_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file r]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names {}]
}

# Stop unless every signal net has wires, but for the nets listed
proc check_routed_except {names} {
  set listed {}
  foreach name $names {
    dict set listed $name 1
  }
  set open {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $listed [$net getName]]} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "eco: [llength $open] nets without wires that no session changed, [lindex $open 0] first"
  }
}

# Hand the database on as it came
proc pass_on_unchanged {stage_in stage_out} {
  global build_dir
  foreach suffix {odb spef eco_nets} {
    if {[file exists $build_dir/$stage_in.$suffix]} {
      file copy -force $build_dir/$stage_in.$suffix $build_dir/$stage_out.$suffix
    } else {
      file delete $build_dir/$stage_out.$suffix
    }
  }
}

# Unroute the changed nets and write the database. The SPEF of the last
# routed stage goes on with it, valid for every net that is not listed.
proc pass_on_changed {stage_in stage_out nets} {
  global build_dir
  puts "eco: unrouted [destroy_wires $nets] nets"
  set names {}
  foreach name $nets {
    if {[[block] findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  write_net_list $build_dir/$stage_out.eco_nets $names
  file copy -force $build_dir/$stage_in.spef $build_dir/$stage_out.spef
  write_stage $stage_out
  puts "eco: [llength [lsort -unique $names]] nets left for the last session to route"
}
