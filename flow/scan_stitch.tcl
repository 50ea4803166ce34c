# Scan chain stitching by location

proc scan_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drop the constant driver that the RTL gave a scan output
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    if {[llength [$net getITerms]] > 1 || [llength $inputs] > 1} {
      $iterm disconnect
      continue
    }
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
}

# Gather the scan flops with their clock net and place
set flops {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  lappend flops [list $inst [$clock getName] {*}[center $inst]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan: no scan flops"
}
if {$flop_count > $scan_chains * $scan_chain_limit} {
  error "scan: $flop_count flops exceed $scan_chains chains of $scan_chain_limit"
}

# A synchronizer's second stage follows its first stage in the chain, so that the
# first stage drives nothing but the second and never ends a chain. The second stage
# is found through the reset gating in front of its D pin.
proc flop_loads {net {depth 0}} {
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
          lappend found {*}[flop_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set followers {}
set second_stages {}
if {$sync_first_pattern ne ""} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {![regexp $sync_first_pattern [$inst getName]]} {
      continue
    }
    set next [flop_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      error "scan: synchronizer stage [$inst getName] drives [llength $next] flops"
    }
    dict set followers $inst [lindex $next 0]
    lappend second_stages [lindex $next 0]
  }
}
puts "scan: $flop_count scan flops, [dict size $followers] synchronizer pairs kept together"

# Order the flops by clock net, so that a chain changes clock only where one
# group ends and the next begins, and put a lockup latch at each such change.
# Chains of one clock each are not used, because the partition's divided-clock
# chains would have no clk_core flop to end on and the lengths would differ
# widely. The end clock's group comes last, so that most chains end on it.
set band_height [to_dbu $scan_band_height]
set end_clock [[[block] findBTerm $scan_end_clock] getNet]
set groups {}
foreach flop $flops {
  lassign $flop inst clock x y
  if {[lsearch -exact $second_stages $inst] >= 0} {
    continue
  }
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend groups $clock [list $band $along $inst]
}
set clock_order [lsort [dict keys $groups]]
if {$end_clock ne "NULL" && [dict exists $groups [$end_clock getName]]} {
  set clock_order [lsearch -all -inline -exact -not $clock_order [$end_clock getName]]
  lappend clock_order [$end_clock getName]
}

# Snake east and west in bands within each group
set ordered {}
foreach clock $clock_order {
  set keyed [dict get $groups $clock]
  set group_start [llength $ordered]
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $followers $inst]} {
      lappend ordered [dict get $followers $inst]
    }
  }
  puts "scan: [expr {[llength $ordered] - $group_start}] flops on $clock"
}

# Cut the order into chains of nearly equal length, never after a first stage
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($flop_count * ($chain + 1)) / $scan_chains - 1}]
  if {[dict exists $followers [lindex $ordered $end]]} {
    incr end
  }
  lappend chains [lrange $ordered $start $end]
  set start [expr {$end + 1}]
}

# End every chain on a flop of the port clock. The partition's timing model has no
# arcs from flops on its divided clocks, so a scan output behind one would go untimed
# at the top. A chain without such a flop at its end takes the nearest one from another
# chain, never that chain's own last flop nor a synchronizer stage.
proc on_end_clock {inst} {
  global end_clock followers second_stages
  return [expr {[[$inst findITerm CLK] getNet] eq $end_clock &&
    ![dict exists $followers $inst] && [lsearch -exact $second_stages $inst] < 0}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[on_end_clock [lindex $members end]]} {
    continue
  }
  lassign [center [lindex $members end]] end_x end_y
  set best {}
  set best_distance {}
  for {set other 0} {$other < $scan_chains} {incr other} {
    set candidates [lindex $chains $other]
    for {set index 0} {$index < [llength $candidates] - 1} {incr index} {
      set inst [lindex $candidates $index]
      if {![on_end_clock $inst]} {
        continue
      }
      lassign [center $inst] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "scan: no flop on $scan_end_clock to end chain $chain"
  }
  lassign $best other index
  set moved [lindex $chains $other $index]
  lset chains $other [lreplace [lindex $chains $other] $index $index]
  lset chains $chain [concat [lindex $chains $chain] [list $moved]]
}

# Connect scan_in, each flop's SI to the previous QN, and the last QN to scan_out.
# Where the clock net changes, a latch that is open while the launching clock is
# low holds the bit for half a cycle, so that skew between the two trees cannot
# break hold in shift mode.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  error "scan: no lockup latch master"
}
set lockup_count 0
set report [open [report_file 5_scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] > $scan_chain_limit} {
    error "scan: chain $chain has [llength $members] flops"
  }
  set port_index [expr {$scan_port_base + $chain}]

  # Buffer the scan input, which had no load when the ports were buffered
  set port [scan_port "scan_in\[$port_index\]"]
  set input_buffer [odb::dbInst_create [block] $buffer_master "scan_in_buffer_$port_index"]
  set previous [odb::dbNet_create [block] "scan_in_buffered_$port_index"]
  [$input_buffer findITerm A] connect [$port getNet]
  [$input_buffer findITerm Y] connect $previous
  set port_box [$port getBBox]
  set core [[block] getCoreArea]
  $input_buffer setLocation [expr {max([$core xMin], min([$port_box xMin], [$core xMax] - [[$input_buffer getMaster] getWidth]))}] \
    [expr {max([$core yMin], min([$port_box yMin], [$core yMax] - [[$input_buffer getMaster] getHeight]))}]
  $input_buffer setPlacementStatus PLACED
  set previous_clock NULL
  set previous_inst {}
  set lines {}
  set chain_lockups 0
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]

    # Insert a lockup latch on the launching clock
    if {$previous_clock ne "NULL" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create [block] $lockup_master $name]
      set latch_output [odb::dbNet_create [block] "${name}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_output
      $latch setLocation {*}[center $previous_inst]
      $latch setPlacementStatus PLACED
      lappend lines "  lockup $name [$previous_clock getName] [$clock getName]"
      set previous $latch_output
      incr chain_lockups
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
    lappend lines "  [$inst getName]"
  }
  incr lockup_count $chain_lockups

  set output_port [scan_port "scan_out\[$port_index\]"]
  set output_net [$output_port getNet]
  free_output $output_net
  set driver [odb::dbInst_create [block] $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output_net
  lassign [center [lindex $members end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts $report "chain $chain length [llength $members] lockups $chain_lockups first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  puts $report [join $lines \n]
  puts "scan: chain $chain of [llength $members] flops with $chain_lockups lockup latches"
}
puts $report "lockups $lockup_count"
close $report
global_connect
puts "scan: stitched $scan_chains chains with $lockup_count lockup latches"
