r16: the top on the r15 partition, routed but not signed off
============================================================

r16 rebuilt the top from synthesis on the routed r15 partition's views with
the flow of commit e8bec85 (the r14 fixes, the balancing pass at the tree
and the 10 ps margin for scan hops). It was stopped in the ECO, after the
shift-mode session at FF, so it has no final database, GDS or sign-off run.

At the tree stage (placement parasitics, SS) the balancing pass chained 17
of 19 pins again, to within 15 ps of their targets but for ``u_chan2``,
whose chain from the clock port itself through 7 buffers reached 316 ps
against 261, and fed five late leaves (533 to 538 ps) from earlier tree
nets (463 to 494 ps). Hold repair at FF then took 1,649 buffers in
``func`` and 282 in ``shift``, against 4,512 in r13. Detailed routing ended
with 0 violations, against 4 in r13.

The ECO found a hold miss of 4.2 ps in ``func`` at FF (31 cells) and of
29.1 ps in ``shift`` at FF (204 cells), and each routed the whole top again
(32 minutes each). The shift session at SS met hold (+17.7 ps), but a max
slew violation at ``output376/A``, the port buffer of ``scan_out[24]``
(411 ps against 320 at SS), made repair_design insert one buffer that the
next extraction did not clear, so the session would have routed the top a
third time. It was stopped there; since e30df48 a session whose repairs
change nothing keeps its database, but this one changed one cell. The
cause of that slew, a BUFx2 driving the long wire from the partition's
``scan_out`` to the south edge, is not yet fixed.

The own clock report on the routed database after the shift session at FF
(its extraction, not sign-off's):

====================================== ============= ===================
figure (SS unless noted)               r13 (final)   r16 (9_2_eco_shift_ff)
====================================== ============= ===================
clk_core insertion, hierarchy (ps)     515.3         501.5
skew across the hierarchy (ps)         123.3         **101.5** (79.4 at FF)
earliest / latest                      u_chan1 regs / u_trend1 clock pin /
                                       g_part[0]     u_chan2 registers
                                       u_port leaf
partitions' mean against the top's     -6 to +34     -8 to +42
clk_core to clk_div4, worst pair (ps)  -13.5         -17.5
hold buffers at the tree stage         4,512         1,931
route violations                       4             0
shift hold at FF after routing (ps)    -115.9        -29.1 before the ECO
====================================== ============= ===================

The skew misses by 1.5 ps on one pin. ``u_chan2``'s registers come 42 ps
after the top's mean because its chain cannot reach its target from the
clock port, and the ``u_trend1`` clock pin, chained 15 ps early at the
tree, came 37 ps before the mean after routing. The own crossing report
passes on the same database at SS (every wired pair timed; worst hold
+20.9 ps clk_core, +77.0 clk_core to clk_div4). Not run on r16: the
sign-off command, flat timing, the crossing report at FF, channels, the
SLVT share of the final layout and the scan shift of the top.
