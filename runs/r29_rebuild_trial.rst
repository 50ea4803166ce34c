r29: a trial of the clean rebuild (partition only)
=================================================

r29 is one ``make signoff`` at 8 threads from a clean clone of commit
849adf2 beside the working checkout, with an empty build folder under
``/var/cache``, started to measure the rebuild with the changes of this
series: shift sessions that time the registers behind the clock gates,
global-route adjustments by layer, and ECO sessions that leave their
changed nets unrouted so that a level is routed once. It is a measurement,
not a release run: the clone was brought forward three times while it ran,
and the run was stopped in the top's build.

- At 05:13 UTC to d249263, before any ECO stage ran (the second parasitics
  read after threshold swaps, which the ECO sessions need; see r28).
- At 06:05 to 0b67929, while the partition's detailed route ran (the top's
  first route stops after one pass; the partition's scripts are unchanged).
- At 07:07 to 86306e8, during the partition's last ECO session (the hold
  sessions' scan-input pass). This changed inputs of the partition's tree
  and hold stages, so ``make handoff`` began to build the partition again
  from its tree stage once ``make chan`` had passed. That build was
  stopped at 08:28, and the top was not built.

Another job ran beside it throughout (r28 at 4 threads), so its stage
times run high.

The partition
-------------

The outline comes from the floorplan's derivation with the growth of
1.030 measured in r23:

::

    floorplan: 63323 cells, 7340.2 um2 synthesized, 275.6 um2 more with scan
    floorplan: core 95.040 x 142.560 um from (7340.2 + 275.6) um2 x 1.030 / 0.58, die 97.632 x 144.744 um

The routed partition has 67,060 instances and fills its core to 58.0%
(``10_final_area.rpt``). Its final timing at SS in the flow: setup +36.6
ps (clk_core), +48.8 ps (clk_div2); hold +15.4 ps.

========================= ============ ============
stage                     r23 (s)      r29 (s)
========================= ============ ============
synthesis                 286.1        233.4
floorplan to scan         44.1         47.3
global placement          396.4        258.1
placement                 266.6        259.1
tree and hold sessions    559.2        632.3
global route              940.5        927.4
detailed route            4,362.6      4,370.4
ECO sessions but the last 254.0        695.4
last ECO session          104.8        4,509.0
final and GDS             177.7        114.8
views (3 corners)         not logged   about 180
========================= ============ ============

``make chan`` passed in 12,234 s (3 h 24 min).

Global route with the adjustments by layer put 95,121 units of demand on
M2 and 183,451 on M3 (r23: 137,890 and 221,890). Detailed routing took
63 min of routing after 6 min of pin access, as r23's did: the first pass
met 15,425 violations against r23's 17,991 (M2 about 9,900 against
11,476), and M1 still had 1,603 spacing violations and 444 shorts, which
r21 did not have before the full adders came in. The adjustments do not
shorten the partition's route.

The ECO sessions each took 3.5 to 4.6 min, against 1 to 2 min in r23:
they estimate every net and read the SPEF, and in ``shift`` they time the
gated registers too. ``9_1_eco_ff`` found two hold misses of -5.2 ps, both
from ``scan_in`` ports to a chain's first register; two threshold swaps
brought them to -1.3 ps, and two buffers mended them. ``9_2`` and ``9_3``
found ``shift`` hold met (+5.6 ps at FF, gated registers included) and
``9_eco`` found setup +37.6 ps and hold +20.7 ps at SS. The two buffers'
four nets made the last session route the partition again: 75 minutes
(4,509 s), with 0 violations. The scan-input pass of the hold sessions
(commit 86306e8) is meant to prevent that miss: on r29's tree it added 9
buffers at FF.

Sign-off of the partition
-------------------------

The run's ``signoff run`` on the partition (``-j 4``, beside r28's top
sign-off) passed 27 checks and failed only ``record``, whose figures are
still release 1.0's; ``lock`` passed. Its figures:

============================ ================================
figure                       r29
============================ ================================
cells synthesized, placed    63,323, 65,209
standard-cell area           7,804.7 um2 (r21: 9,231.9)
die                          97.632 x 144.744 um
utilization                  58.0%
setup at SS, TT, FF          +36.6, +143.3, +179.6 ps
hold at SS, TT, FF           +16.2, +11.2, +5.3 ps
``shift`` hold at SS, TT, FF +21.1, +14.5, +5.5 ps
workload power at TT         14.11 mW (clock 2.44, sequential 5.77)
IR drop                      0.27%
mutants                      93.3%, control 80.0%
============================ ================================

The own checks that the run reached: ``make check-clocks`` passed
(clk_core insertion 262.3 ps and skew 38.7 ps at SS; clk_div2 271.7 and
17.7; clk_div4 265.8 and 12.9) and so did its planted fault; the SLVT
share of the final netlist is 13.9% (``scripts/cell_report.py``). The
run's other partition checks passed with their planted faults:
crossings, hold-buffer classes (1,180 hold buffers, 1.8% of cells),
floorplan (utilization 58.0%, core 13,549 um2 from the derivation), scan
shift of all 8 chains on the final netlist, and the four-state checks.

The run ended ``15 passed, 3 failed``: ``build`` (stopped, as above),
``signoff_chan`` (``record`` only) and one counted for the top's checks, which could not run. It took
4 h 20 min to this point.
