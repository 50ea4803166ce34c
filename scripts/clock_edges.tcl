# Clock edges of registers

# Find the clock edge at which a register's arrival counts for skew: the
# launching edge of a flop, and the closing edge of a latch. A scan lockup
# latch opens on the falling edge, and the tree's buffers bring that edge
# about 36 ps after the rising one at SS, so its opening edge against the
# flops' rising edge would add duty-cycle distortion to the skew. Hold at
# the latch is checked at the closing edge, the same edge as the flops'.
# A latch also returns its opening edge.
proc skew_edge {vertex} {
  set found ""
  set opening ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found $from
    } elseif {[$edge role] eq "Latch En to Q"} {
      set found [expr {$from eq "rise" ? "fall" : "rise"}]
      set opening $from
    }
  }
  $edges finish
  return [list $found $opening]
}
