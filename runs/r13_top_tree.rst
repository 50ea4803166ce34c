r13: the top's tree from one root, with every macro pin on a chain
==================================================================

In r07 the top's registers spread from about 500 to 870 ps at SS, with
three kinds of outlier (scratch runs on the r12 partition placement, build
of each listed below, placement parasitics):

* An SRAM clock pin was hung on the leaf net of the nearest register, up to
  75 um away. That leaf then came up to 300 ps late for its own registers,
  for instance leaf 104 with `u_cap_ref0` and `u_cap_obs0` at 814 to 851 ps.
* The phase counter of the divider was moved to the clock pin with the gate.
  On the register tree it got a leaf of its own at the end of a 300 ps
  branch, and arrived at 869 ps.
* The clock port drove its loads through the driving cell of the
  constraints: 78 ps into 23 fF before the first buffer.

The tree stage now keeps every SRAM clock pin off the tree like the
partition pins, and feeds it through its own chain. Only the divider gate is
moved to the pin, and one BUFx24 there drives all of the port's loads. With
those, the clk_div4 registers came out 145 ps before the clk_core registers,
so the gate's clock pin is chained too, as a block whose insertion is the
mean arrival of the gate's registers after it.

Two faults in the chains themselves showed in the scratch runs. A chain's
first buffer stood one step (up to 80 um) from its driver, and that wire,
hung on an upper tree net, made every register below it about 60 ps later,
so the mean that the chains aimed at moved from 452 to 520 ps while they
went in. The first buffer now stands at the driver. And the estimate that
ranks the candidate nets ran 80 to 140 ps early, so the first candidate is
timed and the others are ranked again with its error. After all pins are
chained and legalized, those more than 10 ps off their target are chained
again.

====================================== ============= ===================
figure (SS, placement parasitics)      r07 tree      r13 (6_cts)
====================================== ============= ===================
clk_core insertion, hierarchy (ps)     801.1         579.8
top register mean (ps)                 577.9         476.6
skew across the hierarchy (ps)         466.9         156.1
clk_core to clk_div4, worst pair (ps)  -134.6        -8.3
clk_div4 to clk_core, worst pair (ps)  122.9         -7.4
partitions' mean against the top's     -87 to -3     -31 to +36
hold buffers at FF                     6,446         4,512
====================================== ============= ===================

The skew across the hierarchy still misses 100 ps. Its latest registers are
the write-back registers of `g_part[0].u_port` and `g_part[1].u_port`, about
100 ps after the mean on one leaf, and the earliest are `u_chan1`'s; the
leaf was not examined further.

Detailed route
--------------

The top routed in its first pass without any pin-access stop (r10's fix),
but four violations stayed through the router's 64 passes, all alike::

    violation type: Metal Spacing
      srcs: net:cap_ref_rdata\[0\] inst:u_cap_obs0/u_macro
      bbox = (117.2880, 246.5760) - (117.3120, 246.6240) on Layer M4

Each capture pair is stacked with the two SRAMs abutting, because each SRAM
is placed so that its rd_out[0] meets the partition's first data pin, and the
partition's ref and obs pin groups stand exactly one SRAM height apart. The
reference SRAM's rd_out[0] lies 48 to 72 nm from its edge, so the wire that
reaches it runs 48 nm from the observation SRAM's M4 obstruction, which
covers that whole macro. No route to that pin can keep the spacing. The fix
is a gap between the two SRAMs of a pair, which moves one of them off its
partition pins by a few M4 tracks; it needs the top's floorplan and
everything after it again, and was not done in this pass.

Sign-off and own checks on the routed top
-----------------------------------------

The FF ECO repaired hold (-17.6 ps, 20 cells) and the SS ECO 19 slew and
capacitance violations (3 cells), each with a full reroute; the four spacing
violations came back both times. The whole sign-off run (commit 12eb120)
ended SIGNOFF FAIL; most failing checks fail only on pending rows from
before the top had a layout, which are now replaced by the real misses.
Figures: setup +31.0 ps at SS, hold in func met, hold in shift -190.1 ps,
power 171.6 mW, IR drop 0.69%, DRC passes on the deck's windows, LVS passes,
levels passes on the partition's SIGNOFF PASS. Own checks: check-clocks
insertion 515.3 ps and skew 123.3 ps (fails), check-flat -7.1 ps (fails),
check-crossings fails on three untimed reset synchronizer stages,
check-channels and the cell report pass, and the scan shift passes all 40
chains of the final netlists. None of these was repeated after the
pending list and the [[allow]] entry for three unread inputs were changed.
