r17: the partition rebuilt from a clean checkout
===============================================

r17 built ``make chan`` at 8 threads from a clean clone of commit a0210ca
into an empty build folder, then brought the same folder to commit c9ffb55,
whose changes reach the partition only through flow scripts whose new code
runs at the top alone (the chain end buffer in ``flow/cts.tcl`` and the
wire-length option in ``flow/groute.tcl``). At c9ffb55 the stages whose
scripts changed ran again (the tree stage and global routing), and every
later stage found its inputs unchanged, because the two stages wrote the
same databases byte for byte.

Against r15, built stage by stage in the working folder, the clean build
gave identical files: the routed and final databases, the DEF, the netlist,
the LEF and the three Liberty views. The SPEF and GDS differ only in their
date lines. ``signoff run signoff/txhm_chan.toml --record`` on the clean
build at c9ffb55 gave SIGNOFF PASS with 26 checks passed and the same
figures as r15, so ``runs/signoff.csv`` was left unchanged:

==================== ================
figure               r15 and r17
==================== ================
setup slack (SS)     +18.4 ps
hold slack (FF)      +7.1 ps
power                15.12 mW
synthesized cells    73,436
cell area            9,231.9 um2
bench element cycles 12,404
==================== ================

Not run on r17: the own checks of the partition, which r15 ran on the same
files.
