r25: the top on the r23 partition (stopped in its first ECO session)
=====================================================================

r25 builds the top on r23's routed partition views, in ``build/`` of the
working checkout at 8 threads, with the scripts of commit 5145150. It shows
the top floorplan on the smaller partition and the new tree stage. It
routed with no violation and was stopped in its first ECO session by the
end of the session, so it has no final database and no sign-off run.

The floorplan derives the die from the partition: 319.856 x 311.580 um
(99,661 um2) against release 1.0's 336.272 x 336.420 um. The center column
stays at its minimum of 68.256 um, set by the SRAMs, and the top's own cells
fit in it. The top placed with clk_core setup +76.7 ps and clk_div4 +61.8
ps at SS (placement parasitics), against +68.5 and +61.2 ps in r21.

Tree stage
----------

The tree stage now estimates the wires of the nets that a trial chain
changes, not of the whole top, and times only what the trial moves. On
release 1.0's placed top it gives release 1.0's tree database byte for
byte. Here it took 571.8 s against r21's 5,999.7 s. Its progress lines
show the balancing passes:

::

    cts: raised pass 3, 8 pins chained again, 3 moved, 34.0 s (428 s in all)
    cts: 184 clk_core leaves timed, 6.0 s (434 s in all)
    cts: late leaves fed, 8.9 s (443 s in all)

At global route after repair the top has clk_core setup +6.3 ps and hold
+25.1 ps, and no overflow on any layer.

Stage times at 8 threads
------------------------

=================== ========== ==========
stage               r21 (s)    r25 (s)
=================== ========== ==========
synthesis           111.4      159.0
floorplan to scan   63.9       73.5
global placement    210.0      265.8
placement           231.4      258.0
tree stage          5,999.7    571.8
hold sessions       238.3      334.0
global route        508.4      519.7
detailed route      3,713.9    4,018.8
=================== ========== ==========

r21's times come from a run that had other jobs beside it, as do r25's (a
partition sign-off run and a CI run).

Detailed routing ended with 0 violations. The first ECO session at FF
found ``func`` hold at -7.4 ps, and the threshold swaps slowed 30 cells in
their first round and 70 in the second, on 36 and then 166 endpoints under
the 5 ps margin. The session was stopped there, so whether swaps alone mend
the top's misses is not known.

Not reached: the rest of the ECO, the final stage, views, the flat check on
the new partition and sign-off.
