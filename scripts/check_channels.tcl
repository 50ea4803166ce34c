# Channel widths at the top

source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database $::env(TXHM_CHECK_DB)
set report_dir [setting TXHM_CHECK_REPORTS $build_dir/reports]
set channel_limit 12.0
set edge_limit 1.0
set failures 0
set lines {}

proc say {message} {
  global lines
  puts "check_channels: $message"
  lappend lines $message
}

proc fail {message} {
  global failures
  say "FAIL $message"
  incr failures
}

proc finish {} {
  global failures lines report_dir
  file mkdir $report_dir
  set path $report_dir/channels.rpt
  set out [open $path w]
  puts $out [join $lines "\n"]
  close $out
  puts "check_channels: wrote $path"
  if {$failures > 0} {
    puts "check_channels: FAIL, $failures checks failed"
    exit 1
  }
  puts "check_channels: PASS, all checks passed"
  exit 0
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Find the box of one macro, or of a stack of macros, by name
proc macro_box {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [box_um [$inst getBBox]]
    }
  }
  if {[llength $found] == 0} {
    error "no macro matches $pattern"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $found {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $found {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $found {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $found {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

# Measure the gap between two facing boxes, and the length over which they face
proc gap {low high axis} {
  lassign $low lx0 ly0 lx1 ly1
  lassign $high hx0 hy0 hx1 hy1
  if {$axis eq "x"} {
    return [list [expr {$hx0 - $lx1}] [expr {min($ly1, $hy1) - max($ly0, $hy0)}]]
  }
  return [list [expr {$hy0 - $ly1}] [expr {min($lx1, $hx1) - max($lx0, $hx0)}]]
}

# Check one gap against its limit, an empty limit for a channel that only has to be
# open. A partition may touch the die edge, so an edge gap may be 0.
proc channel {name between width facing limit {least_width 0.0}} {
  set shown open
  if {$limit ne ""} {
    set shown [format "%.2f" $limit]
  }
  say [format "%-16s %-28s %8.3f %8.3f %8s" $name $between $width $facing $shown]
  if {$width <= $least_width || $facing <= 0} {
    fail [format "%s channel closed, %.3f um wide over %.3f um" $name $width $facing]
  } elseif {$limit ne "" && $width > $limit + 1e-6} {
    fail [format "%s channel %.3f um, over %.2f um" $name $width $limit]
  }
}

if {[catch {
  say "database $database"
  if {![file exists $database]} {
    error "no database $database"
  }
  read_physical
  read_db $database

  # Apply a deliberate fault when one is given
  if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
    say "applying $::env(TXHM_CHECK_FAULT)"
    source $::env(TXHM_CHECK_FAULT)
  }

  set die [box_um [[block] getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set north_edge [list $die_x0 $die_y1 $die_x1 $die_y1]
  set south_edge [list $die_x0 $die_y0 $die_x1 $die_y0]
  set west_edge [list $die_x0 $die_y0 $die_x0 $die_y1]
  set east_edge [list $die_x1 $die_y0 $die_x1 $die_y1]
  foreach part {0 1 2 3} {
    set chan($part) [macro_box "^u_chan$part\$"]
    set capture($part) [macro_box "^u_cap_(ref|obs)$part/"]
  }
  say [format "die %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  say [format "%-16s %-28s %8s %8s %8s" channel between width_um along_um limit_um]

  # Channels along the north edge and between the partitions
  channel north_west "u_chan0, north edge" {*}[gap $chan(0) $north_edge y] $channel_limit
  channel north_east "u_chan1, north edge" {*}[gap $chan(1) $north_edge y] $channel_limit
  channel middle_east "u_chan3, u_chan1" {*}[gap $chan(3) $chan(1) y] $channel_limit

  # The west part of the middle channel holds the result skid buffer and the APB
  # synchronizers at its mouth, so it only has to be open
  channel middle_west "u_chan2, u_chan0" {*}[gap $chan(2) $chan(0) y] ""

  # Capture pairs beside each partition's inner edge
  channel capture_0 "u_chan0, capture pair 0" {*}[gap $chan(0) $capture(0) x] $channel_limit
  channel capture_1 "capture pair 1, u_chan1" {*}[gap $capture(1) $chan(1) x] $channel_limit
  channel capture_2 "u_chan2, capture pair 2" {*}[gap $chan(2) $capture(2) x] $channel_limit
  channel capture_3 "capture pair 3, u_chan3" {*}[gap $capture(3) $chan(3) x] $channel_limit

  # Partitions against the west, east and south edges, which leave no channel
  channel edge_0_west "west edge, u_chan0" {*}[gap $west_edge $chan(0) x] $edge_limit -1e-6
  channel edge_2_west "west edge, u_chan2" {*}[gap $west_edge $chan(2) x] $edge_limit -1e-6
  channel edge_1_east "u_chan1, east edge" {*}[gap $chan(1) $east_edge x] $edge_limit -1e-6
  channel edge_3_east "u_chan3, east edge" {*}[gap $chan(3) $east_edge x] $edge_limit -1e-6
  channel edge_2_south "south edge, u_chan2" {*}[gap $south_edge $chan(2) y] $edge_limit -1e-6
  channel edge_3_south "south edge, u_chan3" {*}[gap $south_edge $chan(3) y] $edge_limit -1e-6
} message]} {
  fail "error: $message"
}
finish
