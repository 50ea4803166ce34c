# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(TXHM_CHECK_DB)
set failures 0
set tolerance_pct 5.0
set tap_reach 30.0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

read_physical
puts "check_floorplan: reading $database"
read_db $database

# Apply a deliberate fault when one is given
if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
  puts "check_floorplan: applying $::env(TXHM_CHECK_FAULT)"
  source $::env(TXHM_CHECK_FAULT)
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set tech [[ord::get_db] getTech]

# Check the routing layers
set max_layer [[block] getMaxRoutingLayer]
set wanted [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_layer != $wanted} {
  fail "top routing layer is level $max_layer, not $max_routing_layer"
} else {
  pass "signals route up to $max_routing_layer"
}
set high_pins {}
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $wanted} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins] > 0} {
  fail "[llength $high_pins] pins above $max_routing_layer, first [lindex $high_pins 0]"
} else {
  pass "no pin above $max_routing_layer"
}

# Find the edge that each port's pins touch
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {abs($x0 - $die_x0) < 1e-3} { lappend edges [list west $layer [expr {($y0 + $y1) / 2}]] }
      if {abs($x1 - $die_x1) < 1e-3} { lappend edges [list east $layer [expr {($y0 + $y1) / 2}]] }
      if {abs($y0 - $die_y0) < 1e-3} { lappend edges [list south $layer [expr {($x0 + $x1) / 2}]] }
      if {abs($y1 - $die_y1) < 1e-3} { lappend edges [list north $layer [expr {($x0 + $x1) / 2}]] }
    }
  }
  return $edges
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Check that the ports of a group sit on one edge, layer and span
proc check_ports {label patterns edge layers low high} {
  set count 0
  set wrong {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    incr count
    set where [pin_edge $bterm]
    if {[llength $where] != 1} {
      lappend wrong "$name on [llength $where] edges"
      continue
    }
    lassign [lindex $where 0] side layer position
    if {$side ne $edge || $layer ni $layers || $position < $low - 1e-3 || $position > $high + 1e-3} {
      lappend wrong [format "%s on %s %s at %.2f" $name $side $layer $position]
    }
  }
  if {$count == 0} {
    fail "$label: no port matches $patterns"
  } elseif {[llength $wrong] > 0} {
    fail "$label: [llength $wrong] of $count ports misplaced, first [lindex $wrong 0]"
  } else {
    pass "$label: $count ports on the $edge edge ($layers, [format %.1f-%.1f $low $high] um)"
  }
  return $count
}

proc pin_position {name} {
  set where [pin_edge [[block] findBTerm $name]]
  return [lindex [lindex $where 0] 2]
}

# Check that every port belongs to a group
proc check_port_total {checked} {
  set total [llength [signal_ports]]
  if {$checked != $total} {
    fail "[expr {$total - $checked}] ports belong to no planned group"
  } else {
    pass "all $total ports belong to a planned group"
  }
}

# Sort instances by kind
set cell_area 0.0
set taps {}
set cells {}
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

source [file join [file dirname [info script]] check_floorplan_$design.tcl]

# Check the reach of the taps along both wells of every cell
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set tap_rows {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend tap_rows [expr {$y / $row_height}] $x
}
set reach [to_dbu $tap_reach]
set far 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {[$box yMin] / $row_height}]
  foreach pair [list [list $row [expr {$row - 1}]] [list $row [expr {$row + 1}]]] {
    set near 0
    foreach tap_row $pair {
      if {![dict exists $tap_rows $tap_row]} {
        continue
      }
      foreach tap_x [dict get $tap_rows $tap_row] {
        if {abs($tap_x - $x) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      incr far
      break
    }
  }
}
if {$far > 0} {
  fail "$far cells farther than $tap_reach um from a tap"
} else {
  pass "[llength $cells] cells within $tap_reach um of a tap on both wells"
}

# Trace the chains backward from each SI through buffers and inverters
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        return [driver_of [[$inst findITerm A] getNet]]
      }
      if {[string match DLL* $master]} {
        return [driver_of [[$inst findITerm D] getNet]]
      }
      return [list inst $inst]
    }
  }
  return [list none {}]
}

proc load_ports {net {depth 0}} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  if {$depth > 20} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ports {*}[load_ports $output [expr {$depth + 1}]]
      }
    }
  }
  return $ports
}

# Find the flops whose D pin a net reaches through a few gates
proc d_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      }
    } elseif {$depth < 4 && ![$master isSequential] && ![$master isBlock]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[d_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set next {}
set heads {}
set broken 0
set scan_flops {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    incr broken
    continue
  }
  lassign [driver_of $net] kind source
  if {$kind eq "port"} {
    if {![string match scan_in* $source] || [dict exists $heads $source]} {
      incr broken
    }
    dict set heads $source $inst
  } elseif {$kind eq "inst" && [string match SDFH* [[$source getMaster] getName]]} {
    if {[dict exists $next $source]} {
      incr broken
    }
    dict set next $source $inst
  } else {
    incr broken
  }
}

set chain_count 0
set longest 0
set visited 0
set chain_faults {}
foreach port [lsort -dictionary [dict keys $heads]] {
  set inst [dict get $heads $port]
  set length 1
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    incr length
    if {$length > 100000} {
      break
    }
  }
  incr visited $length
  incr chain_count
  set longest [expr {max($longest, $length)}]
  regexp {\[(\d+)\]} $port -> index
  if {[lsearch -exact [load_ports [[$inst findITerm QN] getNet]] "scan_out\[$index\]"] < 0} {
    lappend chain_faults "chain from $port does not end on scan_out\[$index\]"
  }
  if {$sync_first_pattern ne "" && [regexp $sync_first_pattern [$inst getName]]} {
    lappend chain_faults "chain from $port ends on synchronizer stage [$inst getName]"
  }
  if {$length > $scan_chain_limit} {
    lappend chain_faults "chain from $port has $length flops"
  }
  # Follow the clock net up through the tree's buffers, which the tree stage
  # puts between the port and the flops, but not through a clock gate
  set clock_net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $clock_net ne "NULL" && [[block] findBTerm $scan_end_clock] ni [$clock_net getBTerms]} {incr level} {
    set driver NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUFx* [[$driver getMaster] getName]]} {
      set clock_net NULL
      break
    }
    set clock_net [[$driver findITerm A] getNet]
  }
  if {$clock_net eq "NULL" || [[block] findBTerm $scan_end_clock] ni [$clock_net getBTerms]} {
    lappend chain_faults "chain from $port ends on a flop off the $scan_end_clock port"
  }
}
if {$sync_first_pattern ne ""} {
  dict for {from to} $next {
    if {[regexp $sync_first_pattern [$from getName]]} {
      if {[lsearch -exact [d_loads [[$from findITerm QN] getNet]] $to] < 0} {
        lappend chain_faults "synchronizer stage [$from getName] shifts into [$to getName], not its second stage"
      }
    }
  }
}
if {$chain_count != $scan_chains} {
  lappend chain_faults "$chain_count chains, not $scan_chains"
}
if {$visited != [llength $scan_flops] || $broken > 0} {
  lappend chain_faults "[llength $scan_flops] scan flops, $visited on chains, $broken links broken"
}
if {[llength $chain_faults] > 0} {
  foreach fault $chain_faults {
    fail "scan: $fault"
  }
} else {
  pass "scan: $chain_count chains of at most $longest flops cover all [llength $scan_flops] scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
