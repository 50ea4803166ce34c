# Top floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist with the partition and SRAM views
read_physical
read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Find one macro instance by its name
proc find_macro {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Read the partition and SRAM sizes
lassign [master_size txhm_chan] chan_width chan_height
lassign [master_size fakeram_256x64] capture_width capture_height
lassign [master_size fakeram_256x128] trend_width trend_height
lassign [master_size fakeram7_64x256] state_width state_height
puts [format "floorplan: partition %.3f x %.3f um" $chan_width $chan_height]

# Sum the top's own cell area
set own_area 0.0
set own_count 0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
    incr own_count
  }
}
puts [format "floorplan: %d own cells, %.1f um2 synthesized" $own_count $own_area]

# Put partitions on the M4 pitch so that their pins meet the top's tracks, and
# everything else on the site width
set tech [[ord::get_db] getTech]
set pin_pitch [to_um [[$tech findLayer M4] getPitch]]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set x_step [expr {8 * $site_width}]

# A margin of one site group and two rows keeps the outer rails and their vias inside the die
set margin_x $x_step
set margin_y [expr {2 * $row_height}]

# Stack the heights: south partitions on the south edge, the middle channel, the north
# partitions, and the north channel with the clock input on top
set south_y [snap_up $margin_y $pin_pitch]
set north_y [snap_down [expr {$south_y + $chan_height + $middle_channel}] $pin_pitch]
set die_height [snap_down [expr {$north_y + $chan_height + $north_channel}] [expr {2 * $row_height}]]
set middle_gap [expr {$north_y - $south_y - $chan_height}]
set north_gap [expr {$die_height - $north_y - $chan_height}]
if {$north_gap < 0 || $middle_gap > 12.0 || $north_gap > 12.0} {
  error [format "floorplan: channels %.2f and %.2f um out of range" $middle_gap $north_gap]
}

# Set the capture pairs beside each partition's inner edge, pins facing it across
# the capture channel
set capture_x [snap_down [expr {$margin_x + $chan_width + $capture_channel}] $site_width]
set side_width [expr {$capture_x + $capture_width}]

# Fill the center column with the trend banks, back to back in pairs, and the state SRAM
# between the pairs when the height allows, or beside them when it does not
set pair_width [expr {2 * $trend_width}]
set middle_y [expr {($south_y + $chan_height + $north_y) / 2.0}]
set north_top [expr {$north_y + $chan_height}]
set state_stacked [expr {$middle_y - $state_height / 2.0 >= $south_y + $trend_height + 2 * $macro_halo &&
  $middle_y + $state_height / 2.0 <= $north_top - $trend_height - 2 * $macro_halo}]
if {$state_stacked} {
  set macro_column [expr {max($pair_width, $state_width)}]
  set strips 2
} else {
  set macro_column [expr {$pair_width + $state_width}]
  set strips 3
}
set center_min [expr {$macro_column + $strips * ($min_logic_strip + 2 * $macro_halo)}]

# Widen the center column until the rows hold the own cells at the target utilization.
# Rows lie everywhere but on macros, their halos and the capture channels.
set own_need [expr {$own_area * $own_growth / $own_utilization}]
set blocked [expr {4 * ($chan_width + $macro_halo) * ($chan_height + $macro_halo) + \
  4 * ($capture_channel + $capture_width + $macro_halo) * 2 * $capture_height + \
  (4 * $trend_width * $trend_height + $state_width * $state_height) * 1.1}]
set center_area [expr {($own_need + $blocked) / ($die_height - 2 * $margin_y) - 2 * $side_width}]
set center_width [snap_up [expr {max($center_min, $center_area)}] [expr {2 * $x_step}]]
set die_width [expr {2 * $side_width + $center_width}]
puts [format "floorplan: center column %.3f um (minimum %.3f, from area %.3f), die %.3f x %.3f um" \
  $center_width $center_min $center_area $die_width $die_height]

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

proc place_block {inst x y orient {quiet 0}} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$quiet} {
    return
  }
  puts [format "floorplan: %-16s %-5s at %.3f %.3f" [$inst getName] $orient [to_um [$box xMin]] [to_um [$box yMin]]]
}

# Place the partitions in the corners, inner edges toward the center column
set east_x [expr {$die_width - $margin_x - $chan_width}]
set corner_xy [dict create \
  u_chan0 [list $margin_x $north_y] \
  u_chan1 [list $east_x $north_y] \
  u_chan2 [list $margin_x $south_y] \
  u_chan3 [list $east_x $south_y]]
dict for {name orient} $partition_orient {
  lassign [dict get $corner_xy $name] x y
  place_block [find_macro "^$name\$"] $x $y $orient
}

proc iterm_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each capture macro its partition's orientation, so that its pins face it, at
# the height where rd_out[0] meets cap_<role>_rdata[0]
for {set part 0} {$part < 4} {incr part} {
  set chan [find_macro "^u_chan$part\$"]
  set orient [dict get $partition_orient u_chan$part]
  set x [expr {$orient in {R0 MX} ? $capture_x : $die_width - $capture_x - $capture_width}]
  foreach role {ref obs} {
    set sram [find_macro "^u_cap_$role$part/"]
    place_block $sram $x 0 $orient 1
    set offset [expr {[iterm_y $chan "cap_${role}_rdata\[0\]"] - [iterm_y $sram "rd_out\[0\]"]}]
    place_block $sram $x [expr {round($offset * 1000) / 1000.0}] $orient 1
  }

  # Move the two SRAMs of the pair apart by whole M4 pitches. Abutting, the upper
  # SRAM's rd_out[0] stood 48 nm from the lower one's obstruction, a spacing
  # violation that the router could not clear.
  set ref [find_macro "^u_cap_ref$part/"]
  set obs [find_macro "^u_cap_obs$part/"]
  set shift [expr {$capture_pair_pitches / 2 * $pin_pitch}]
  if {[[$ref getBBox] yMin] > [[$obs getBBox] yMin]} {
    set upper $ref
    set lower $obs
  } else {
    set upper $obs
    set lower $ref
  }
  lassign [$upper getLocation] x y
  place_block $upper [to_um $x] [expr {[to_um $y] + $shift}] $orient
  lassign [$lower getLocation] x y
  place_block $lower [to_um $x] [expr {[to_um $y] - $shift}] $orient
}

# Place the trend banks back to back, the north pair under the north channel and the
# south pair on the south edge
set strip [expr {($center_width - $macro_column) / $strips}]
if {$state_stacked} {
  set column_x [expr {$die_width / 2.0}]
  set state_x [expr {$column_x - $state_width / 2.0}]
} else {
  set state_x [expr {$side_width + $strip}]
  set column_x [expr {$state_x + $state_width + $strip + $trend_width}]
}
set column_x [snap_down $column_x $site_width]
set west_bank_x [snap_down [expr {$column_x - $trend_width}] [expr {4 * $site_width}]]
place_block [find_macro {^u_trend0/}] $west_bank_x [expr {$north_top - $trend_height}] R0 1
place_block [find_macro {^u_trend1/}] $column_x [expr {$north_top - $trend_height}] MY 1
place_block [find_macro {^u_trend2/}] $west_bank_x $south_y MX 1
place_block [find_macro {^u_trend3/}] $column_x $south_y R180 1

# Center the state SRAM on the middle channel, pins west toward the results port
place_block [find_macro {^u_state/}] [snap_down $state_x $site_width] \
  [snap_down [expr {$middle_y - $state_height / 2.0}] $pin_pitch] R0 1

# Move each center SRAM by less than an M4 pitch, up in the south half and down
# in the north half, so that its pin centers lie on M4 tracks. The pins are
# 24 nm squares at a 288 nm pitch, and with the banks' heights on the M4 grid
# their centers fell between two tracks, where the detailed router found no
# access to some of them (DRT-0255).
set m4_grid [[block] findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach pattern {^u_trend0/ ^u_trend1/ ^u_trend2/ ^u_trend3/ ^u_state/} {
  set sram [find_macro $pattern]
  set residues {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set residues [expr {($center - $track_origin) % $track_step}] 1
  }
  if {[dict size $residues] != 1} {
    error "floorplan: [$sram getName] pins lie on [dict size $residues] offsets from the M4 tracks"
  }
  set residue [lindex [dict keys $residues] 0]
  lassign [$sram getLocation] x y
  if {$residue != 0 && $y < [to_dbu $middle_y]} {
    set y [expr {$y + $track_step - $residue}]
  } elseif {$residue != 0} {
    set y [expr {$y - $residue}]
  }
  place_block $sram [to_um $x] [to_um $y] [$sram getOrient]
}

# Keep cells out of the capture channels, where rows would be too short for taps
for {set part 0} {$part < 4} {incr part} {
  set sram [find_macro "^u_cap_ref$part/"]
  set box [$sram getBBox]
  set orient [dict get $partition_orient u_chan$part]
  set low_y [expr {min([$box yMin], [[[find_macro "^u_cap_obs$part/"] getBBox] yMin])}]
  set high_y [expr {max([$box yMax], [[[find_macro "^u_cap_obs$part/"] getBBox] yMax])}]
  if {$orient in {R0 MX}} {
    odb::dbBlockage_create [block] [to_dbu [expr {$margin_x + $chan_width}]] $low_y [$box xMin] $high_y
  } else {
    odb::dbBlockage_create [block] [$box xMax] $low_y [to_dbu $east_x] $high_y
  }
}

# Cut rows around the macros, drop rows too short for a tap, and insert the taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# Put results and APB ports at the mouth of the middle channel
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set west_ports [ports_matching {res_* apb_* pclk rst_apb_n}]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" [expr {$south_y + $chan_height + $macro_halo}] [expr {$north_y - $macro_halo}]]

# Put samples, switch select, scan and the other resets between the south partitions
set south_ports [ports_matching {smp_* sw_* scan_* clk_smp rst_smp_n rst_core_n}]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$margin_x + $chan_width + $macro_halo}] [expr {$east_x - $macro_halo}]]

# Put the core clock on the north edge next to the north-east corner
set clock_x [snap_down [expr {$die_width - 2.0}] [to_um [[$tech findLayer $pin_layer_north] getPitch]]]
place_pin -pin_name clk_core -layer $pin_layer_north -location [list $clock_x $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Check that every port belongs to a group
set grouped [concat $west_ports $south_ports clk_core]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers $pin_layers_west -ver_layers $pin_layer_south

# Spread constant drivers
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Report the outline and its derivation
set report [open [report_file 2_floorplan.rpt] w]
puts $report [format "own_cells %d" $own_count]
puts $report [format "own_area_um2 %.1f" $own_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "partition_um %.3f %.3f" $chan_width $chan_height]
puts $report [format "channels_um north %.3f middle %.3f capture %.3f" $north_gap $middle_gap [expr {$capture_x - $margin_x - $chan_width}]]
puts $report [format "center_column_um %.3f (minimum %.3f, from area %.3f)" $center_width $center_min $center_area]
puts $report [format "state_sram %s" [expr {$state_stacked ? "between the trend pairs" : "beside the trend pairs"}]]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

write_stage 2_floorplan
