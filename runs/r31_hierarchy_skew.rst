r31: the scan clock skew over the hierarchy, and the top's last ECO stages
==========================================================================

r31 is one ``make signoff THREADS=11 SIGNOFF_JOBS=10`` from a clean clone
of commit c64fe00 with an empty build folder under ``/var/cache``. It was
moved on inside the same clone four times, each time by a fast-forward
that changed only top stages which had not run yet or had stopped:

* 79740bd, before the top's stages: two faults of the new tree code
  mended (an unbalanced brace, and Tcl's missing ``min``), which a trial
  of the stage on r30's placement had found.
* b9dde7a, after ``9_6_eco_chain`` stopped: the stage also slows data
  paths by threshold swaps.
* 3f9751c, after ``10_final`` read -2.7 ps of setup: the new stage
  ``9_7_eco_setup``.
* fdb9d94, after ``make check-flat``, run by hand on that layout, read
  -10.0 ps of setup: ``9_7_eco_setup`` gives
  paths from the ports 35 ps.

After b9dde7a and after 3f9751c ``make signoff`` ran again in the clone. The
last change was built by ``make top`` and ``make top-views`` in the clone
while the partition's checks of the third ``make signoff`` ran, with that
run's main script held (SIGSTOP) until they had finished, so that its
hand-off, the top's checks and the top's sign-off read the final layout.
No file was edited by hand. The partition's stages ran once, in the first
``make signoff``, and were up to date in the later ones.

Cause
-----

On r30's layouts ``make check-flat`` measured 101.0 ps of scan clock skew
over the hierarchy in ``shift`` at SS, against 100. The earliest register
was the top's ``u_writer/write_enable[1]`` at 450.2 ps, the latest a
``clk_div2`` register of ``u_chan3`` at 551.2 ps. The tree builder had hung
``u_writer/write_enable[1]`` and ``u_neighbor_port/queue[7]`` directly on
the level-4 buffers ``clkbuf_4_7_0`` and ``clkbuf_4_14_0``, so they met the
clock 42 and 37 ps before the mean of the top's registers. The next
register came at 479.3 ps. The tree stage's leaf pass looked only at
registers on leaf nets, and only at late leaves, so it never saw them.

Fix
---

The tree stage now moves every register that the builder leaves on a
branch net of the ``clk_core`` tree to the leaf net of the nearest
register, feeds leaves that come more than 30 ps early from another tree
net as it did late ones, reports the window of ``clk_core`` arrivals over
the hierarchy from the partitions' views, and stops if a register is still
on a branch net (``flow/txhm_top/cts_balance.tcl``). In r31's tree stage,
on placement parasitics::

    u_neighbor_port/queue\[7\]  on branch clknet_4_14_0_... at 505.0, now on clknet_leaf_59_..., 0.6 um away, at 545.3
    u_writer/write_enable\[1\]  on branch clknet_4_7_0_...  at 503.8, now on clknet_leaf_99_..., 8.2 um away, at 545.4
    window at SS: top clk_core 3590 registers 523.0 to 568.3 ps
    window at SS: clk_core over the hierarchy 513.9 to 569.4 ps, 55.5 ps

Flat, on the final layouts, at SS:

============================== ======================== ========================
figure                         r30                      r31
============================== ======================== ========================
top's registers, ``func``      450.1 to 515.9 ps        478.1 to 519.2 ps
skew over the hierarchy,       93.6 ps                  70.9 ps
``func``
skew over the hierarchy,       **101.0 ps**             78.3 ps
``shift``
latest register, ``shift``     551.2 ps (``u_chan3``)   556.4 ps (``u_chan3``)
============================== ======================== ========================

A probe of r30 and r31 found one more offset that the tree does not
bound: the partitions' views are written without a driving cell, so their
clock insertion assumes an ideal edge at the pin, and flat timing puts
their registers about 27 ps after the view's window (r30: ``u_chan3``'s
latest register at 524.3 ps from the view, 551.2 ps flat). The tree
stage's window therefore reads low for the partitions.

The top's ECO
-------------

================== ================================ =================================
session            before                           repair
================== ================================ =================================
9_1 func FF        hold -3.0 ps                     19 cells
9_2 shift FF       hold -40.5 ps                    135 cells
9_3 shift SS       hold +18.5 ps, one slew miss     1 cell
9_eco func SS      setup +2.9 ps, hold +22.3 ps     none
9_5 shift FF       hold +5.0 ps                     4 cells, then one route
9_6 shift FF       hold -6.0 ps (routed)            10 swaps on 6 cells
9_7 func SS        setup -2.7 ps (routed)           10 swaps
================== ================================ =================================

The last session routed the block once with 314 changed nets: 11,525
violations after the first pass and none after the fifth. Routed, ``shift``
hold at FF read -6.0 ps at ``u_cap_obs2``'s address inputs, on paths from
``u_chan2``'s ``cap_rd_addr`` through the capture mux, which no clock chain
reaches, so ``9_6_eco_chain`` stopped. It now slows such paths by
threshold swaps of the same footprint after the chain steps: SLVT to LVT
and LVT to RVT on five cells of ``g_part[2].u_cap_mux`` and one of
``u_apb``, +2.9 ps.

``10_final`` then read -2.7 ps of setup at SS in ``func``, from
``u_registers/addr[1]`` to ``held_value[17]`` (+2.9 ps before the last
route). The new stage ``9_7_eco_setup`` speeds the paths under 10 ps by
threshold swaps the other way. The flat check on its first result failed
``func`` setup at SS by 10.0 ps on ``res_ready``'s paths to the results
skid buffer, which read +17 ps in the stage: the input budgets count from
the register nearest the mean arrival, which flat, with the partitions'
registers in view, was ``u_chan0/u_clkgen/phase[0]`` at 520.1 ps against
the top's mean of 492.7. Paths from the ports now get 35 ps. Ten swaps
(nine in the first round) give setup +20.0 ps at SS in the stage, and
+20.0 ps flat.

Sign-off
--------

The run's 29 steps all passed. The partition's ``signoff run`` ended
SIGNOFF PASS with 28 checks, as in the first pass of the run, and its
``--release`` run too (28 checks, ``release: true``). The top's ended
SIGNOFF PASS with 30 checks, ``record`` included::

    figures: bench_element_cycles=12407 synth_cells=35401 cell_area_um2=5310.2
    wire_length_um=4.6838e+05 power_mw=170.02 setup_slack_ns=0.019966
    hold_slack_ns=0.002945 timed_endpoints=34879
    SIGNOFF PASS txhm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================ ================== ==================
top figure                   r30                r31
============================ ================== ==================
setup at SS, TT, FF          +30.8, +169.2,     +20.0, +187.0,
                             +244.3 ps          +256.5 ps
hold at SS, TT, FF           +27.9, +13.4,      +23.4, +13.0,
                             +3.8 ps            +2.9 ps
``shift`` hold at FF         +1.2 ps            +2.9 ps
chip power at TT             170.1 mW           170.0 mW
IR drop                      0.93%              0.94%
cells routed                 37,989             38,004
============================ ================== ==================

The own steps passed with their planted faults: at the partition clocks,
crossings, hold-buffer classes, floorplan, scan shift through 8 chains and
the four-state checks; at the top clocks (``clk_core`` insertion 537.7 ps
and skew 74.4 ps at SS with the partitions' registers), crossings, flat
timing in both modes (setup +20.0 ps at SS, hold +0.6 ps at FF in both
modes), hold-buffer classes, channels, the cell report (SLVT 14.7% at the
top) and scan shift through all 40 chains of the final netlists. The
hand-off set was written from these layouts.

Not run
-------

``signoff run --release`` ran on the partition (SIGNOFF PASS, 28 checks,
``release: true``) but not on the top, for want of time in the session.
Neither level ran ``signoff run --record``: ``runs/signoff.csv`` keeps
r30's figures, and the ``record`` check found r31's within 2% of them at
both levels. The top's ``9_6_eco_chain`` and ``9_7_eco_setup`` each chose
their swaps in one corner and mode, so their effect on the other corners
rests on sign-off's run alone. The offset of about 27 ps between the
partitions' views and flat timing is not mended.
