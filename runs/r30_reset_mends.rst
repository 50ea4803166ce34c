r30: both levels rebuilt with the reset mends and the new shift constraints
==========================================================================

r30 is one ``make signoff THREADS=11 SIGNOFF_JOBS=12`` from a clean clone
of commit 921218c with an empty build folder under ``/var/cache``. That
commit holds the three RTL mends of the reset faults (scheduler abort and
repeat, partition output resets) and the ``shift`` constraints that hold
``scan_mode`` only at the top's clock-mux selects. It ran uninterrupted,
with the clone left as it was. A clean-clone CI run at 4 threads ran beside
it for part of the top's build, so the top's stage times run high.

The benches of the reset tests came in after 921218c (commit 66ff3ca) and
change no input of the layout. The run's own sign-off steps therefore ran
the old benches: the partition's ``signoff run`` passed 27 checks and
failed only ``record`` (release 1.0's figures), and the top's was stopped
11 s after it began, so that a run from the later commit took its place on
the same layout. That run failed ``slack`` (below), and the run was
stopped in the top's own checks. The top then got a last ECO stage on its
routed database, and its sign-off and own checks ran again from the
working checkout on r30's build folder.

Build
-----

=========================== ============= =============
stage                       partition (s) top (s)
=========================== ============= =============
synthesis                   291.6         122.9
floorplan to scan           37.6          47.6
global placement            219.0         232.5
placement                   198.5         156.5
tree and hold sessions      512.4         661.6
global route                621.8         420.8
detailed route              2,458.8       2,601.7
ECO sessions but the last   172.4         380.3
last ECO session            75.4          3,132.2
final and GDS               110.5         121.5
=========================== ============= =============

``make chan`` passed in 4,878 s (1 h 21 min) and ``make top`` in 8,031 s
(2 h 14 min).

The partition's outline is the derived one (97.632 x 144.744 um, core
fill 58.0%). Its detailed route met 14,516 violations after the first pass
and none after the eleventh, 36 min of routing. All four ECO sessions
found nothing to repair: ``func`` hold +4.5 ps at FF, ``shift`` hold +29.6
ps at SS, setup +43 ps at SS. Every ``shift`` session timed all 3,785
register clock pins.

The top's first detailed route stopped after its second pass with 1,228
violations, as it only serves to time the ECO. The sessions:

================== ================================ =================================
session            before                           repair
================== ================================ =================================
9_1 func FF        hold -4.7 ps                     1 swap, 16 cells; 32 nets
9_2 shift FF       hold -32.7 ps                    95 cells; 188 nets
9_3 shift SS       hold +26.0 ps, one slew miss     1 cell; 2 nets
9_eco func SS      setup +19.9 ps, hold +28.3 ps    none
9_5 shift FF       hold +5.0 ps                     4 cells, then one route
================== ================================ =================================

The last session routed the block once with 228 changed nets: 11,117
violations after the first pass, 0 after the fifth, and no antenna
violation. Every ``shift`` session timed all 6,167 register clock pins.

Sign-off
--------

The partition's ``signoff run --record`` at commit 66ff3ca (``-j 4``)
ended SIGNOFF PASS with 27 checks, and its figures replaced release 1.0's
in ``runs/signoff.csv``:

============================ ================== ==================
figure                       r21 (release 1.0)  r30
============================ ================== ==================
cells synthesized           73,436             63,403
standard-cell area           9,231.9 um2        7,799.8 um2 (65,060 cells)
die                          104.976 x 156.072  97.632 x 144.744 um
setup at SS, TT, FF          +18.4, +127.6,     +43.4, +136.6,
                             +169.7 ps          +174.6 ps
hold at SS, TT, FF           +19.0, +15.4,      +29.6, +15.6,
                             +7.1 ps            +4.5 ps
``shift`` setup at SS        +3.30 ns           +3.52 ns
workload power at TT         15.12 mW           14.23 mW
IR drop                      0.58%              0.33%
mutants, control             r21's bench        93.3%, 80.0%
============================ ================== ==================

The partition's own checks in the run passed with their planted faults:
clocks (clk_core insertion 272.3 ps and skew 24.4 ps at SS, clk_div2 279.6
and 21.3, clk_div4 272.5 and 17.3), crossings, hold-buffer classes (1,046
hold buffers, 1.6% of cells), floorplan, scan shift through the 8 chains
of the final netlist, and the four-state checks. The SLVT share of the
final netlist is 14.2% (``scripts/cell_report.py``).

The top's ``signoff run --record`` at commit 2017727 (``-j 8``) failed
``slack`` in ``shift`` at FF, and was stopped once that was known::

    fail hold/shift/FF: -0.011034 ns (at least 0), smp_tdata[2] to
    u_receiver/fifo_data[2]$_DFF_P_/D; 34 of 20338 endpoints miss, by
    0.1344 ns in all

The constraints time ``smp_tdata`` in ``shift`` against the register
nearest the mean arrival of ``clk_scan`` (``at_mean_arrival``), which was
``u_registers/threshold[7]`` at 280.9 ps, while the ``clk_smp`` registers
behind the clock mux met the test clock at 352.6 ps. The input paths
already held six hold buffers. The last ECO session had read +5.0 ps of
worst shift hold before its repair and its route of the whole block, with
the reference chosen before any parasitics were read; the route and the
reference chosen from routed timing took at least 16 ps of it.

A probe on the routed database with sign-off's parasitics reproduced the
-11.0 ps. The clock path to the ``clk_smp`` registers in ``shift`` runs
through a chain of six BUFx12f from the ``clk_core`` trunk to the mux's
test input, which only ``shift`` selects. The new stage ``9_6_eco_chain``
(``flow/txhm_top/eco_chain_vt.tcl``) swaps that chain, then the ``pclk``
mux's chain, then each mux cell, to SLVT of the same footprint while shift
hold at FF is under 3 ps, with no wire changed:

======================== ================================
step                     shift hold at FF in the stage
======================== ================================
before                   -11.0 ps
``u_smp_clock_mux`` chain +1.0 ps (registers 12 ps earlier)
``u_apb_clock_mux`` chain +1.0 ps (the ``pclk`` paths move)
``u_smp_clock_mux`` cell  +3.6 ps
======================== ================================

A first version stopped after the first step at +1.0 ps, and a fresh read
of the constraints on its result gave -0.9 ps: the registers' move shifts
the mean, so ``at_mean_arrival`` picks another reference. Hence the margin.
On the final database a fresh read gives +1.2 ps in ``shift`` at FF, and
in ``func`` +3.8 ps of hold at FF and +30.8 ps of setup at SS. The mux
cell is also on the functional clock path of ``clk_smp``, so the
functional ``clk_smp`` registers come about 3 ps earlier.

The top's ``signoff run --record`` at commit c3588b9 (``-j 12``) on the
final database then ended SIGNOFF PASS with 29 checks, and its figures
replaced release 1.0's in ``runs/signoff.csv``:

============================ ================== ==================
figure                       r21 (release 1.0)  r30
============================ ================== ==================
cells synthesized            35,421             35,401
setup at SS, TT, FF          +32.1, +194.8,     +30.8, +169.2,
                             +255.2 ps          +244.3 ps
hold at SS, TT, FF           +25.7, +15.2,      +27.9, +13.4,
                             +6.1 ps            +3.8 ps
``shift`` hold at FF         +6.1 ps            +1.2 ps
chip power at TT             173.8 mW           170.1 mW
IR drop                      0.74%              0.93%
mutants, control             86.7%, 90.0%       90.0%, 90.0%
============================ ================== ==================

The top's own checks on that database, run one after another at 3
threads: ``make check-flat`` passed in ``func`` at SS and FF (skew over
the hierarchy 93.6 ps, setup +8.4 ps at SS, hold +3.5 ps at FF) and failed
in ``shift`` at SS with a skew of 101.0 ps against 100: ``u_chan3``'s
``clk_div2`` registers meet the scan clock at 551.2 ps and the top's
earliest ``clk_core`` register at 450.2 ps. Neither register is on a path
that the ECO stage changed. ``check-flat-bad``, the clock and crossing
checks, the hold-buffer classes, the channel check and its fault, and the
cell report and its fault passed. The scan shift simulation of the top
was still running when this record was written.

Not run
-------

``signoff run --release`` was not run on either level. The top's
``shift`` constraints changed, so r21's hand-off SDC and the integration
notes' figures, which are r21's, describe release 1.0 only.
