r04: top placement on the partition's placed views
==================================================

The top was synthesized with the partitions as black boxes (34,934 own
cells, 4,384 um2) and placed on the die that the floorplan derives from the
partition's outline: 349.232 by 355.860 um, with the four partitions in the
corners, each capture stack across an 11.88 um channel from its partition's
inner edge, an 11.77 um north channel for the clock input and an 11.88 um
middle channel. The partition's views came from r03, one corner a session.

================ =========
clock            WNS (ps)
================ =========
clk_core         +85.1
clk_div4         +54.3
clk_smp          +875.9
pclk             +4,569.3
================ =========

TNS is 0 and no slew, capacitance or fanout limit is broken. Utilization
over the core, macros included, is 74.3%. These figures rest on ideal
clocks, placement parasitics and the typical-only SRAM views (derated 10%),
so they are estimates. The die is 1.3 times the plan's width and 1.7 times
its height, because the partition is 111 by 166 um rather than 65 by 98 um
(see the cell counts in the README).
