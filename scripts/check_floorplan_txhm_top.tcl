# Top floorplan targets

proc macro_named {pattern} {
  global macros
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Check the partitions' corners and orientations
# A partition may stand back from the die edge by the rail margin, less than 1 um
set corners {u_chan0 {west north} u_chan1 {east north} u_chan2 {west south} u_chan3 {east south}}
set chan_faults 0
dict for {name orient} $partition_orient {
  set inst [macro_named "^$name\$"]
  if {$inst eq ""} {
    fail "no partition $name"
    incr chan_faults
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [dict get $corners $name] side level
  set at_side [expr {$side eq "west" ? $x0 - $die_x0 < 1.0 : $die_x1 - $x1 < 1.0}]
  set gap [expr {$level eq "north" ? $die_y1 - $y1 : $y0 - $die_y0}]
  set at_level [expr {$level eq "north" ? $gap > 0 && $gap <= 12.0 : $gap < 1.0}]
  if {[$inst getOrient] ne $orient || !$at_side || !$at_level} {
    fail [format "%s %s at %.2f %.2f, planned %s in the %s-%s corner" $name [$inst getOrient] $x0 $y0 $orient $level $side]
    incr chan_faults
  }
}
set north [[macro_named {^u_chan0$}] getBBox]
set south [[macro_named {^u_chan2$}] getBBox]
set middle_gap [to_um [expr {[$north yMin] - [$south yMax]}]]
if {$middle_gap <= 0 || $middle_gap > 12.0} {
  fail [format "middle channel %.2f um" $middle_gap]
  incr chan_faults
}
if {$chan_faults == 0} {
  pass [format "partitions in their corners as planned, middle channel %.2f um" $middle_gap]
}

# Check each capture pair beside its partition
for {set part 0} {$part < 4} {incr part} {
  set chan [macro_named "^u_chan$part\$"]
  set ref [macro_named "^u_cap_ref$part/"]
  set obs [macro_named "^u_cap_obs$part/"]
  if {$chan eq "" || $ref eq "" || $obs eq ""} {
    fail "capture pair $part incomplete"
    continue
  }
  set orient [$chan getOrient]
  lassign [box_um [$chan getBBox]] cx0 cy0 cx1 cy1
  lassign [box_um [$ref getBBox]] rx0 ry0 rx1 ry1
  lassign [box_um [$obs getBBox]] ox0 oy0 ox1 oy1
  set west_side [expr {$orient in {R0 MX}}]
  set channel [expr {$west_side ? $rx0 - $cx1 : $cx0 - $rx1}]
  set pair_gap [expr {max($ry0 - $oy1, $oy0 - $ry1)}]
  set stacked [expr {abs($rx0 - $ox0) < 1e-3 && $pair_gap >= 0.1 && $pair_gap <= 1.0}]
  set pin_x [to_um [[[$ref findITerm {rd_out[0]}] getBBox] xMin]]
  set facing [expr {$west_side ? abs($pin_x - $rx0) < 0.1 : abs($pin_x + 0.024 - $rx1) < 0.1}]
  if {[$ref getOrient] ne $orient || [$obs getOrient] ne $orient} {
    fail "capture pair $part in [$ref getOrient] and [$obs getOrient], partition in $orient"
  } elseif {!$stacked} {
    fail [format "capture pair %d not stacked with a gap of 0.1 to 1 um (%.3f um)" $part $pair_gap]
  } elseif {$channel <= 0 || $channel > 12.0 || !$facing} {
    fail [format "capture pair %d pins %s the partition across %.2f um" $part [expr {$facing ? "face" : "turn from"}] $channel]
  } else {
    pass [format "capture pair %d stacked in %s %.3f um apart, pins facing u_chan%d across %.2f um" $part $orient $pair_gap $part $channel]
  }
}

# Check the center column SRAMs
set left [to_um [[[macro_named {^u_cap_ref0/}] getBBox] xMax]]
set right [to_um [[[macro_named {^u_cap_ref1/}] getBBox] xMin]]
foreach pattern {^u_trend0/ ^u_trend1/ ^u_trend2/ ^u_trend3/ ^u_state/} {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    fail "no macro $pattern"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $left || $x1 > $right} {
    fail [format "%s at %.2f-%.2f, outside the center column %.2f-%.2f" [$inst getName] $x0 $x1 $left $right]
  } else {
    pass [format "%s in the center column (%s)" [$inst getName] [$inst getOrient]]
  }
}

# Check that every macro signal pin is centered on a track of its layer. The
# SRAM pins are 24 nm squares, and off the track the router finds no access.
set off_track {}
set macro_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer ""
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
      }
    }
    if {$layer eq ""} {
      continue
    }
    incr macro_pins
    set box [$iterm getBBox]
    set grid [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($center - $origin) % $step != 0} {
      lappend off_track [format "%s on %s at %.3f" [$iterm getName] [$layer getName] [to_um $center]]
    }
  }
}
if {[llength $off_track] > 0} {
  fail "[llength $off_track] of $macro_pins macro pins off their tracks, first [lindex $off_track 0]"
} else {
  pass "all $macro_pins macro pins on their tracks"
}

# Check the macro keep-outs and channel blockages
set halo [to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
set blockages [llength [[block] getBlockages]]
if {$intruders > 0} {
  fail "$intruders cells inside a macro keep-out of $macro_halo um"
} elseif {$blockages < 4} {
  fail "$blockages placement blockages, the four capture channels need one each"
} else {
  pass "no cell inside a macro keep-out of $macro_halo um, $blockages channel blockages"
}

# Check the pin groups on the west, south and north edges
set checked 0
incr checked [check_ports "results and APB" {res_* apb_* pclk rst_apb_n} west $pin_layers_west \
  [to_um [$south yMax]] [to_um [$north yMin]]]
incr checked [check_ports "samples, switch and scan" {smp_* sw_* scan_* clk_smp rst_smp_n rst_core_n} \
  south $pin_layer_south [to_um [$south xMax]] [to_um [[[macro_named {^u_chan3$}] getBBox] xMin]]]
incr checked [check_ports "core clock" {clk_core} north $pin_layer_north [expr {$die_x1 - 5.0}] $die_x1]
check_port_total $checked

# Report the utilization of the core
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "check_floorplan: note utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
