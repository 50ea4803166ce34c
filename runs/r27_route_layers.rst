r27: global-route capacity by layer at the partition
====================================================

r27 repeats r23's global route on r23's own ``6_cts.odb``, with the
global-route adjustment set by layer (M2 0.6, M3 0.45, M4 to M6 0.15) in
place of r23's flat 0.25, at 8 threads, in a build folder of its own
(``flow/groute.tcl`` and ``flow/route.tcl`` of commit ea0ba6e). The
placement and the tree are r23's, so the global routes differ only by the
setting.

Why
---

r23's detailed route took 4,362.6 s against r21's 3,167.9 s. Its first
pass met 17,991 violations, 11,476 of them on M2 (EOL 977, metal spacing
377, recheck 2,863, short 1,040, eol keep-out 6,219) and 3,565 on M3. M1
had 1,733 spacing violations and 484 shorts, where r21 had 66 and none: the
full adders that r22 brought in carry their three inputs as M2 rails across
most of the cell, and sit in dense compressor trees. r23's global route had
put nearly all wire on M2 and M3:

======= ============= ============= =========== ===========
layer   r23 resource  r23 demand    r23 usage   r27 usage
======= ============= ============= =========== ===========
M2      344,972       137,890       39.97%      55.90%
M3      480,345       221,890       46.19%      55.52%
M4      365,676       35,054        9.59%       18.51%
M5      354,090       27,938        7.89%       17.91%
M6      223,986       266           0.12%       0.34%
======= ============= ============= =========== ===========

r27's resources are smaller on M2 and M3 (169,833 and 328,169) and larger
above, so the usage figures above are of each run's own resources. In
demand, r27 moved 42,959 units off M2 and 39,679 off M3, and put 40,436
more on M4 and 42,803 more on M5. Neither run has overflow on any layer.

Global route
------------

=============================== ============ ============
figure                          r23          r27
=============================== ============ ============
stage time at 8 threads         940.5 s      765 s
wire length                     349,982 um   351,925 um
clk_div2 setup before repair    -73.6 ps     -73.5 ps
setup endpoints repaired        88           85
cells resized / buffers added   543 / 107    606 / 105
setup after repair              0.0 ps       0.0 ps
=============================== ============ ============

Detailed route
--------------

r27's detailed route was stopped during pin access, seven minutes in, to
free its threads for the clean rebuild r29, which routes with the same
setting. Its time is therefore not known from r27. The setting is in the
flow for both levels, and in the ECO reroutes, which had used no
adjustment at all.
