r21: the release run from a clean checkout
==========================================

r21 is one ``make signoff`` from a clean clone of commit 395fe68 with an
empty build folder, at eight threads. ``scripts/signoff_all.sh`` builds the
partition, then runs the partition's sign-off and own checks beside the
top's build, and the top's checks beside the top's sign-off run. Every step
records its outcome in ``build/signoff_all/steps.txt``.

Partition
---------

The partition took 95 minutes to GDS and views, 53 of them in detailed
routing (0 violations). Every ECO session found nothing to repair and kept
its database:

::

    eco: worst setup 176.4 ps, worst hold 7.0 ps, 0 slew and capacitance violations
    eco: nothing to repair

Its figures equal those of r15 and r17 to the last digit. ``signoff run``
(steps.txt ``signoff_chan``) and ``signoff run --release`` both ended:

::

    figures: bench_element_cycles=12404 synth_cells=73436 die_area_um2=16384 core_area_um2=15757 cell_area_um2=9231.9 wire_length_um=3.2809e+05 power_mw=15.121 period_ns=0.88889 setup_slack_ns=0.018438 hold_slack_ns=0.00709 timed_endpoints=19045 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS txhm_chan: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The release run's report says ``"release": true`` and leaves nothing
unrun. ``--release`` cannot be combined with ``--record``, so the record
stays r15's, within the 2% that the record check allows. Every own check of
the partition passed, each planted fault was caught, and the scan shift
passed all 8 chains of the final netlist:

==================== ======== ===========================================
step                 seconds  result
==================== ======== ===========================================
build_chan           5,697    GDS, views at SS, TT and FF
signoff_chan         2,489    SIGNOFF PASS, 27 checks
clocks_chan          251      skew 36.0 ps, insertion 285.1 ps (SS)
crossings_chan       244      every wired pair timed, no negative slack
hold_chan            231      1,134 hold buffers (1.5%), all classified
floorplan_chan       6        all checks passed
scan_chan            221      8 chains pass
fourstate and faults 518      pass, and each of four faults caught
==================== ======== ===========================================

Top
---

The top's synthesis to placement took 8 minutes. Its tree stage
(``6_1_cts``, with the balancing passes and root buffers of r18) took 100
minutes, and the four hold sessions after it 4 minutes (1,723 hold
buffers in all, 815 and 590 of them in ``func`` at FF). Global routing had
no overflow, and detailed routing ended with 0 violations after 62 minutes:

::

    route: 0 violations after detailed routing
    [INFO ANT-0002] Found 0 net violations.

The ECO's first session (``9_1_eco_ff``) repaired hold in ``func`` at FF
(-1.2 ps, 33 cells) and routed the top again with 0 violations. The shift
session at FF found -25.5 ps and 148 cells to repair, as in r18. The work
stopped there once, while it rerouted, and ``make signoff`` in the same
clone resumed from that stage with every earlier database and stamp kept.
The partition's steps ran again beside it and passed with the same figures.
The shift session at SS and the last ``func`` session found nothing to
repair. The final round buffered one port register and split the leaf of
r19's slow clock pins, as r20 did:

::

    eco: buffered g_part\[2\].u_port/chan_wb_ready$_SDFF_PN0_/CLK at 73.1 ps, 79.3 um from clkbuf_4_0__f_clknet_port_clk_core_regs
    eco: split clkbuf_leaf_14_clknet_port_clk_core_regs, 13 registers moved to clkbuf_split_1
    eco: worst setup 743.1 ps, worst hold -20.8 ps, 0 slew and capacitance violations

It then repaired hold and routed the top with 0 violations. The top's build
(``make handoff``, with GDS, views and the hand-off set) took 9,005 s of
the resumed run, 68 minutes of it in the final round's reroute. The top's
``signoff run`` and ``signoff run --release`` both ended:

::

    figures: bench_element_cycles=12407 synth_cells=35421 die_area_um2=1.1313e+05 core_area_um2=1.1247e+05 cell_area_um2=5341.7 wire_length_um=4.7322e+05 power_mw=173.81 period_ns=0.88889 setup_slack_ns=0.032106 hold_slack_ns=0.006143 timed_endpoints=34878 exceptions=17 excepted_endpoints=684 max_delays_ns=0.88889
    SIGNOFF PASS txhm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release report says ``"release": true`` and leaves nothing unrun. Clock
pin slew at TT, the only miss of r19, is 51.1 ps against 60. The record
check passed against r19's figures (16 of 16 within 2%).

======================================== ================ ================
figure                                   r19              r21
======================================== ================ ================
setup SS / TT / FF, ``func`` (ps)        +29.1/+185.8/    +32.1/+194.8/
                                         +242.7           +255.2
hold SS / TT / FF, ``func`` (ps)         +28.6/\-/+6.2    +25.7/+15.2/+6.1
setup SS, ``shift`` (ps)                 +536.3           +545.5
hold SS / TT / FF, ``shift`` (ps)        +28.6/+14.6/+6.2 +25.7/+15.2/+6.1
clock-pin slew at TT (ps)                61.4             51.1
port register skew (ps)                  \-               44.6
power at TT (mW)                         173.8            173.8
static IR drop                           0.74%            0.74%
mutants, all / control                   \-               86.7% / 90.0%
verdict                                  FAIL (clocks)    PASS, 30 checks
======================================== ================ ================

Every own check of the top passed:

==================== ======== ===========================================
step                 seconds  result
==================== ======== ===========================================
signoff_top          4,679    SIGNOFF PASS, 30 checks
clocks_top           \-       clk_core insertion 549.3 ps, skew 96.9 ps
                              (SS); clk_div4 511.1 ps, 39.4 ps; each
                              partition within 30.6 ps of the top's mean
crossings_top        \-       every wired pair timed, no negative slack
flat                 \-       ``func``: setup +18.4 ps at SS, hold +6.1 ps
                              at FF; partition means within 21.8 ps
flat_bad             \-       each planted fault caught
hold_top             \-       2,302 hold buffers, all classified
channels, bad        \-       every channel within 12 um; fault caught
cells, bad           \-       SLVT 14.1% at the top, 24.9% over the chip
scan_top             1,900    40 chains pass on the final netlists
==================== ======== ===========================================

``make signoff`` ended ``28 passed, 0 failed``. This is release 1.0.

Not checked
-----------

The clone stood outside the project's parent folder, so the first
partition sign-off run (``signoff_chan`` and the first ``--release``) had
no locked files to compare and reported the ``lock`` check as not
applicable. Before the top's runs the clone's parent was given the locked
limits, and the top's ``signoff run``, its ``--release`` run and a second
partition ``--release`` run (28 checks, SIGNOFF PASS, figures unchanged)
each passed ``lock``. ``--release`` cannot be combined with ``--record``,
so ``runs/signoff.csv`` keeps r15's partition and r19's top figures, which
the record check found within 2% of r21's. The flat timing check
(``make check-flat``) read the ``func`` constraints only in this run.

Its ``shift`` part was added afterwards and run on r21's layouts (commit
after 361f683). Setup and hold are met, but the scan clock's skew over the
whole hierarchy misses the 100 ps limit, because the partitions'
divided-clock registers join that clock in ``shift``:

::

    sta_flat: clk_scan           48464        545.5     48450         25.7
    sta_flat: FAIL clk_scan skew over the hierarchy 118.4 ps, over 100 ps
    sta_flat: clk_scan           48464        724.0     48450          6.1   (FF)

The miss is listed in ``signoff/pending`` as ``flat_shift_skew``.
