r14: the top's fixes tried on the r12 partition
===============================================

r13 left the top with four M4 spacing violations at the capture pairs, a
shift-mode hold miss of 190 ps, the tree stage's partition LEF in its
database and a skew across the hierarchy of 123 ps. r14 took the top from
synthesis to detailed routing on the routed r12 partition's views with the
fixes below (build/top_r14, not signed off, no ECO).

* The two SRAMs of each capture pair stand 0.576 um apart. Detailed
  routing ended with 0 violations, against 4 in r13.
* The top is synthesized and placed on the routed views, so its LEF is the
  one it is signed off with.
* The clock muxes' test inputs are chained from the clk_core tree at the
  arrival that puts the clk_smp registers (insertion 189.6 ps behind the
  mux) and the pclk registers (118.6 ps) at the clk_core mean. The shift
  sessions then found 105 endpoints at FF (156 buffers) and 4 at SS, and
  ended at +15.0 ps.

After routing, with the flow's extraction at SS, the skew across the
hierarchy was 84.0 ps and insertion 477.7 ps (own clock report), and at TT
no register clock pin had a slew over 50 ps. The tree stage's estimate put
the partitions' pins 20 to 56 ps off target after legalization, and the
write-back registers of two partition ports 70 ps after the mean, on leaves
at the end of a 110 um wire. A top-only pass at the tree stage
(``flow/txhm_top/cts_balance.tcl``) now chains those pins again and feeds
late leaves from earlier tree nets; a scratch tree on the r14 placement
brought the pins within 15 ps and the two leaves from 526 and 528 ps to 490
and 495 ps (mean 492 ps).

The hold repair still gave 4,192 buffers at FF (the scan-hop margin came
later, in r15).
