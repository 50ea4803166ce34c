r28: the top's ECO with one route, on r25's routed top
=====================================================

r28 runs the top's ECO stages (``9_1_eco_ff`` to ``9_5_eco_final``), the
final stage and the GDS on r25's ``8_route.odb`` and its SPEF, in ``build/``
of the working checkout at 4 threads, beside the clean rebuild r29. The
partition is r23's. The scripts are those of commit d249263; the tree, hold and route stages are r25's, so the
shift sessions' timing of the gated registers and the scan-input margin
did not shape this layout before routing.

A first attempt stopped in ``9_1_eco_ff`` on ``EST-0104`` (inconsistent
parasitics state): after threshold swaps the estimator refused
``repair_timing``. The sessions now read the parasitics again after the
swaps (commit d249263); a probe on the same database then inserted 38
buffers and met hold at +5.0 ps.

Sessions
--------

Each session times the routed SPEF of r25 and, for the nets that earlier
sessions changed, placement estimates, and leaves its own changed nets
unrouted:

================== ================================== ============================ =========
session            before                             repair                       time (s)
================== ================================== ============================ =========
9_1 func FF        hold -7.4 ps (SRAM data inputs)    3 swaps, 38 buffers; 75 nets  213.1
9_2 shift FF       hold -29.3 ps                      159 buffers; 390 nets         159.3
9_3 shift SS       hold +27.5 ps                      none                          140.2
9_eco func SS      setup +25.2 ps, hold +27.5 ps      none                          152.0
9_5 shift FF       hold -1.3 ps, one slow clock pin   1 clock buffer, 344 buffers   see below
================== ================================== ============================ =========

The last session repairs shift hold at FF to 15 ps (10 ps on scan hops),
which added 166 and 178 buffers, and routes the block once: 1,035 changed
nets, every wire destroyed and routed from a fresh global route with the
adjustments by layer. Detailed routing took 1 h 52 min at 4 threads (7 h
09 min of processor time; r25's whole first route took 7 h 27 min) and
ended with 0 violations and no antenna violation:

===== ============ ============
pass  violations   time
===== ============ ============
0     11,557       41:36
1     1,099        48:31
2     669          15:56
3     12           5:47
4     0            0:12
===== ============ ============

r25's first route, at a flat adjustment of 0.25, left 15,162 and 1,974
violations after its first two passes. After the route the flow reads
``shift`` hold at FF of +3.3 ps.

The session's script was edited while it ran, and OpenROAD reads a script
as it goes: after the routed database, its SPEF and its timing report were
written, the next line read was garbled and the stage stopped
(``Ambiguous command name "te"``). The database is the one the session
wrote; the final stage and the GDS were run from it with ``make top-gds -o
top-eco``.

Sign-off
--------

``make check-flat`` on r28's layout and r23's partition passed in both
modes at SS and FF: hierarchy skew 76.3 ps in ``func`` and 90.7 ps in
``shift`` against 100, every partition's clk_core mean within 25 ps of
the top's, insertion at most 566.0 ps against 715.

``signoff run`` on the top (``-j 4``, out ``build/signoff/r28_top``, beside
r29 and a CI run) failed ``slack`` on three endpoints:

::

    fail hold/shift/FF: -0.00275 ns (at least 0), scan_in[34] to u_fifo/entry[21]$_DFFE_PP_/SI; 3 of 20337 endpoints miss, by 0.004256 ns in all

The flow read those paths at +3.3 ps after the route, with its margin of
10 ps for scan hops before it. They are paths from the scan inputs, the
class that r23 and r29 missed at the partition. The last ECO session and
the hold sessions now repair them to 30 ps (commit 4960bee); on r28's
routed layout that pass adds 6 buffers and leaves them at +31.5 ps, in a
session that was not written back. The run ended ``SIGNOFF FAIL`` with 27
checks passed and three failed: ``slack`` as above; ``levels``, because it
reads r23's partition report, whose ``record`` had failed; and ``record``,
whose figures are release 1.0's (die 99,661 um2 against 113,130). ``drc``
passed with 0 violations on 205 of 1,024 windows, ``mutants`` passed, and
the chip drew 169.9 mW at TT (release 1.0: 173.8 mW) with an IR drop of
0.92%.
