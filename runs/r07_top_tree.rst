r07: top clock tree and the partition clock pins
================================================

With the partitions' clock pins on the tree, the builder balanced the
latency of clk_core with a chain of 20 BUFx24 delay buffers (about 30 ps
each) in front of its macro tree, which holds the four partition pins and
the divider gate. The partition pins then arrived at 1,030 to 1,475 ps
against 412 to 500 ps at the top's registers, and the first hold repair at
FF stopped at its buffer limit (RSZ-0060) with 4,785 endpoints failing.
`-delay_buffer_derate 0` did not change the chain.

The partition pins are now taken off the tree before it is built. After it,
each pin gets a chain of BUFx12f buffers (one each 80 um of Manhattan path)
from the tree net or the clock port whose arrival puts the partition's
registers nearest the top's mean register arrival, using the partition
view's clock insertion (233.9 ps at SS, views of the partition's tree
stage). Six candidates a pin are timed and the best is kept::

    register mean arrival at SS 497.2 ps
    u_chan0    insertion 233.9 target 263.3 pin arrival 256.6 from clk_core through 5 buffers
    u_chan1    insertion 233.9 target 263.3 pin arrival 371.4 from clkbuf_regs_0_clk_core through 2 buffers
    u_chan2    insertion 233.9 target 263.3 pin arrival 363.1 from clk_core through 7 buffers
    u_chan3    insertion 233.9 target 263.3 pin arrival 303.2 from clk_core through 5 buffers

=================================== ==================== ====================
figure (SS, placement parasitics)   partitions on tree   chains to the pins
=================================== ==================== ====================
partition pin arrival (ps)          1,030 to 1,475       257 to 371
top register arrival (ps)           412 to 1,081         mean 497
clk_core setup before repair (ps)   -1,706.8             (see 6_cts_before)
hold after repair                   stopped, RSZ-0060    met, 6,446 buffers
clk_core / clk_div4 setup (ps)      -393.6 / +442.9      +2.4 / +4.0
=================================== ==================== ====================

The scan inputs' functional bound (set_max_delay -ignore_clock_latency)
also failed by 256 ps once the tree existed, because the input delay was
given at the mean register arrival and so carried the tree's insertion. It
now counts from the clock edge at the pin.

Left open: u_chan1 and u_chan2 reach their targets 108 and 100 ps late, so
their registers sit about that far after the top's. The estimate that ranks
the candidates (0.3 ps/um) is too coarse for the short north-east path.
