# Register clock pins with a slow edge

# Mend each register clock pin whose slew at this corner is over the limit.
# A pin far from its driver gets a buffer of its own beside it. In r18 the
# port register g_part[2].u_port/chan_wb_ready sat 79 um from its level-4
# driver (74 ps at TT against 60).
set reach_limit [to_dbu $eco_clock_reach_um]
set reach_master [[ord::get_db] findMaster $eco_clock_reach_buffer]
set buffered 0
set split_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
  if {$slew <= $eco_clock_slew_limit} {
    continue
  }
  set net [$clock_pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    puts [format "eco: %s/CLK at %.1f ps has no clock buffer to mend" [$inst getName] $slew]
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]

  # Buffer a far pin at the register
  if {$distance > $reach_limit} {
    incr buffered
    set buffer [odb::dbInst_create [block] $reach_master clkbuf_reach_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] clknet_reach_$buffered]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    puts [format "eco: buffered %s/CLK at %.1f ps, %.1f um from %s" [$inst getName] $slew [to_um $distance] [$driver getName]]
    continue
  }

  # Note a slow pin near a leaf, to split the leaf below
  dict lappend split_pins [$driver getName] $clock_pin
}

# Split each leaf with slow pins: a copy of it beside them, on the same input
# net, takes them over. Made a BUFx16f in r19, clkbuf_leaf_14 still gave four
# registers 61.4 ps at TT, because its long net and not its drive set the edge.
set split 0
dict for {leaf_name pins} $split_pins {
  set leaf [[block] findInst $leaf_name]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr split
  set copy [odb::dbInst_create [block] [$leaf getMaster] clkbuf_split_$split]
  $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create [block] clknet_split_$split]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  puts [format "eco: split %s, %d registers moved to %s" $leaf_name [llength $pins] [$copy getName]]
}
if {$buffered + $split > 50} {
  error "eco: [expr {$buffered + $split}] clock buffers to add, more than a stray few"
}
set eco_netlist_changed [expr {$buffered + $split > 0}]
