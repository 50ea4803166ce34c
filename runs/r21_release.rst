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

The ECO's first session (``9_1_eco_ff``) started at 07:29 UTC. It repaired hold in ``func`` at FF (-1.2 ps, 33 cells) and routed the top
again with 0 violations by 08:22. The shift session at FF then found
-25.5 ps and 148 cells to repair, as in r18, and was rerouting when the
session had to end, which stopped the run.
So the top has no final database, sign-off run or hand-off set from r21,
and ``make handoff`` did not finish. Every stage that had ended keeps its
database and stamp in the release build folder, so ``make signoff`` in the
same clone resumes from the stage that was stopped.

Not checked
-----------

The release clone stood outside the project's parent folder, so sign-off's
``lock`` check had no locked files to compare and was not applicable. The
same check on the working checkout passed (``signoff lock``: 0 of 2 locked
files missing or changed). The top's steps, ``make handoff`` and the
as-built document of the released layouts were not reached.
