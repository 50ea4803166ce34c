# Partition floorplan targets

# Check that there are no macros
if {[llength $macros] > 0} {
  fail "[llength $macros] macros in the partition"
} else {
  pass "no macros"
}

# Check the outline against the synthesized area
set report [open $build_dir/reports/2_floorplan.rpt]
set plan [read $report]
close $report
if {![regexp {synthesized_area_um2 ([\d.]+)} $plan -> synthesized_area] ||
    ![regexp {scan_area_um2 ([\d.]+)} $plan -> scan_area]} {
  error "no synthesized or scan area in the floorplan report"
}
regexp {capture_stack_bottom_um ([\d.]+)} $plan -> stack_bottom
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set sized_area [expr {($synthesized_area + $scan_area) * $area_growth / $utilization}]
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
if {abs($core_area / $sized_area - 1.0) > 0.05} {
  fail [format "core %.0f um2, not %.0f um2 from the synthesized area" $core_area $sized_area]
} elseif {abs($aspect - $aspect_ratio) > 0.05} {
  fail [format "core height over width %.3f, not %.2f" $aspect $aspect_ratio]
} else {
  pass [format "core %.0f um2 = (%.0f + %.0f) um2 x %.3f / %.2f, height over width %.3f" \
    $core_area $synthesized_area $scan_area $area_growth $utilization $aspect]
}

# Check the utilization of placed cells and taps. The 58% target is that of
# the finished layout, so before the tree and repair the cells fill the
# outline that much less than the growth allowed for.
set placed_pct [expr {100.0 * $cell_area / $core_area}]
set placed_target [expr {100.0 * $utilization / $area_growth}]
if {abs($placed_pct - $placed_target) > $tolerance_pct} {
  fail [format "utilization %.1f%%, target %.1f%% (%.0f%% / %.2f) +- %.0f" $placed_pct $placed_target [expr {100.0 * $utilization}] $area_growth $tolerance_pct]
} else {
  pass [format "utilization %.1f%% (target %.1f%% = %.0f%% / %.2f, +- %.0f)" $placed_pct $placed_target [expr {100.0 * $utilization}] $area_growth $tolerance_pct]
}

# Check the pin bands on the east edge, from the south
set capture [[ord::get_db] findMaster $capture_macro]
set stack_top [expr {$stack_bottom + [llength $capture_stack] * [to_um [$capture getHeight]]}]
set checked 0
incr checked [check_ports "scan" {scan_*} east $pin_layer $die_y0 $stack_bottom]
incr checked [check_ports "control" {rst_n cfg_* elem_*} east $pin_layer $die_y0 $stack_bottom]
incr checked [check_ports "capture" {cap_*} east $pin_layer $stack_bottom $stack_top]
incr checked [check_ports "write-back" {wb_*} east $pin_layer $stack_top $die_y1]
incr checked [check_ports "clock" {clk_core} east $pin_layer $die_y0 $die_y1]
check_port_total $checked

# Check the clock at mid-height and scan at the south end
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set clock_y [pin_position clk_core]
if {abs($clock_y - $middle) > 0.5} {
  fail [format "clk_core at %.2f um, mid-height is %.2f um" $clock_y $middle]
} else {
  pass [format "clk_core at %.2f um, mid-height %.2f um" $clock_y $middle]
}
set highest_scan 0.0
set lowest_other $die_y1
foreach bterm [signal_ports] {
  set y [pin_position [$bterm getName]]
  if {[string match scan_* [$bterm getName]]} {
    set highest_scan [expr {max($highest_scan, $y)}]
  } else {
    set lowest_other [expr {min($lowest_other, $y)}]
  }
}
if {$highest_scan >= $lowest_other} {
  fail [format "scan ports reach %.2f um, above another port at %.2f um" $highest_scan $lowest_other]
} else {
  pass [format "scan ports at the south end, up to %.2f um" $highest_scan]
}

# Check the supply pin layer
set supply_layers {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[dict keys $supply_layers] ne [list $supply_pin_layer]} {
  fail "supply pins on [dict keys $supply_layers], not $supply_pin_layer"
} else {
  pass "supply pins on $supply_pin_layer"
}
