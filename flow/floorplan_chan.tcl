# Partition floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_physical
read_lef $platform_dir/lef/$capture_macro.lef
read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Sum the synthesized cell area, and the area that the scan swap will add
proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set cell_area 0.0
set cell_count 0
set scan_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
puts [format "floorplan: %d cells, %.1f um2 synthesized, %.1f um2 more with scan" $cell_count $cell_area $scan_area]

# Find the site and the grids that the outline must follow
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set tech [[ord::get_db] getTech]
set pin_pitch [to_um [[$tech findLayer $pin_layer] getPitch]]

# Widths are kept to a multiple of the site and the M1, M3 and M5 pitches (0.432 um),
# and heights to an even number of rows so that both rails are alike.
set x_step [expr {8 * $site_width}]
set y_step [expr {2 * $row_height}]

# Size the core from the scan netlist, grown for taps, tree and repair, at the
# target utilization and aspect
set core_area [expr {($cell_area + $scan_area) * $area_growth / $utilization}]
set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $x_step]
set core_height [snap_up [expr {$core_area / $core_width}] $y_step]
set margin_x [snap_up $core_margin $x_step]
set margin_y [snap_up $core_margin $y_step]
set die_width [expr {$core_width + 2 * $margin_x}]

# Keep the die height at twice the M4 track offset modulo the pitch, so that a copy
# mirrored about x (MX, R180) at the top still has its pins on the M4 tracks.
set track_offset [expr {$pin_pitch / 4.0}]
set die_height_nm [expr {round(($core_height + 2 * $margin_y) * 1000)}]
set pitch_nm [expr {round($pin_pitch * 1000)}]
set residue_nm [expr {round(2 * $track_offset * 1000) % $pitch_nm}]
incr die_height_nm [expr {($residue_nm - $die_height_nm % $pitch_nm + $pitch_nm) % $pitch_nm}]
set die_height [expr {$die_height_nm / 1000.0}]
puts [format "floorplan: core %.3f x %.3f um from (%.1f + %.1f) um2 x %.3f / %.2f, die %.3f x %.3f um" \
  $core_width $core_height $cell_area $scan_area $area_growth $utilization $die_width $die_height]

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Spread constant drivers
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Check the M4 track offset that the pins assume
set track_grid [[block] findTrackGrid [$tech findLayer $pin_layer]]
if {abs([to_um [lindex [$track_grid getGridY] 0]] - $track_offset) > 1e-6} {
  error "floorplan: $pin_layer tracks do not start at $track_offset um"
}

proc on_track {y} {
  global pin_pitch track_offset
  return [expr {$track_offset + round(($y - $track_offset) / $pin_pitch) * $pin_pitch}]
}

proc place_east {name y} {
  global die_width pin_layer pin_length
  if {[[block] findBTerm $name] eq "NULL"} {
    error "floorplan: no port $name"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$die_width - $pin_length / 2.0}] [on_track $y]] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

proc bus_bits {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a group of ports evenly in a band of the edge, from south to north
proc place_band {names low high} {
  global pin_min_pitch
  set count [llength $names]
  set pitch [expr {($high - $low) / max($count, 1)}]
  if {$pitch < $pin_min_pitch} {
    error [format "floorplan: %d pins do not fit %.2f to %.2f um" $count $low $high]
  }
  set y [expr {$low + $pitch / 2.0}]
  foreach name $names {
    place_east $name $y
    set y [expr {$y + $pitch}]
  }
}

# Find the capture pair's place, stacked at the top beside this edge and centered on it
set capture [[ord::get_db] findMaster $capture_macro]
set capture_height [to_um [$capture getHeight]]
set middle [on_track [expr {$die_height / 2.0}]]
set stack_bottom [expr {$middle - $capture_height * [llength $capture_stack] / 2.0}]

proc mterm_y {master name} {
  set box [[$master findMTerm $name] getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Face the read data to the macros' read ports
set position 0
foreach role $capture_stack {
  set base [expr {$stack_bottom + $position * $capture_height}]
  foreach name [bus_bits "cap_${role}_rdata*"] {
    regexp {\[(\d+)\]} $name -> bit
    place_east $name [expr {$base + [mterm_y $capture "rd_out\[$bit\]"]}]
  }
  incr position
}

# Face the read address and enable to the lower macro's address port
foreach name [bus_bits "cap_rd_addr*"] {
  regexp {\[(\d+)\]} $name -> bit
  place_east $name [expr {$stack_bottom + [mterm_y $capture "addr_in\[$bit\]"]}]
}
place_east cap_rd_en [expr {$stack_bottom + [mterm_y $capture ce_in]}]
place_east clk_core $middle

# Put scan at the south end, then reset, configuration and element start
set south_ports [concat [bus_bits scan_in*] [bus_bits scan_out*] scan_en scan_mode \
  rst_n [bus_bits cfg_part_id*] [bus_bits cfg_mu_shift*] \
  elem_start [bus_bits elem_index*] elem_busy]
place_band $south_ports $margin_y [expr {$stack_bottom - 0.5}]

# Put the write-back ports above the capture pair
set stack_top [expr {$stack_bottom + [llength $capture_stack] * $capture_height}]
set north_ports [concat wb_ready wb_valid wb_last [bus_bits wb_data*]]
place_band $north_ports [expr {$stack_top + 0.5}] [expr {$die_height - $margin_y}]

# Check that every port is placed
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "floorplan: port [$bterm getName] has no place in the pin plan"
  }
}

# Insert well taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Report the outline
set report [open [report_file 2_floorplan.rpt] w]
puts $report [format "synthesized_cells %d" $cell_count]
puts $report [format "synthesized_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "capture_stack_bottom_um %.3f" $stack_bottom]
close $report

write_stage 2_floorplan
