r19: the top after the last ECO round
=====================================

r19 added the round ``9_5_eco_final`` (commit 0e2a431) to r18's routed top
and signed it off again. The round, in shift mode at FF:

::

    eco: clkbuf_leaf_14_clknet_port_clk_core_regs from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for g_part\[0\].u_port/wb_data\[35\]$_DFF_P_/CLK at 54.0 ps
    eco: buffered g_part\[2\].u_port/chan_wb_ready$_SDFF_PN0_/CLK at 73.1 ps, 79.3 um from clkbuf_4_0__f_clknet_port_clk_core_regs
    eco: worst setup 743.1 ps, worst hold -5.2 ps, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 198 hold buffers.
    [INFO RSZ-0032] Inserted 193 hold buffers.

A first attempt repaired every shift endpoint to 15 ps and took 1,998
cells, nearly all on scan hops that already met hold, so it was stopped and
the hops were cut out of the first pass and repaired to 10 ps, as at the
tree stage (393 cells). Detailed routing then ended with 0 violations, and
the flow's own timing read +7.0 ps of shift hold at FF.

``signoff run signoff/txhm_top.toml --record`` passed every check but
``clocks``:

::

    fail slew/func/TT: 61.403 ps (at most 60), u_resets/u_core_sync/rst_n$_DFF_PN0_/CLK; 4 of 6150 pins over
    fail slew/shift/TT: 61.403 ps (at most 60), u_resets/u_core_sync/rst_n$_DFF_PN0_/CLK; 4 of 6150 pins over

The buffered port register met the limit. The four pins left over are
registers of ``clkbuf_leaf_14``, which the round made a BUFx16f. Their slew
fell from 66.2 to 61.4 ps only, so the leaf's long net, not its drive, sets
the edge. The next round gives those registers a leaf of their own beside
them, as it did for the port register.

========================================== ============ ================
figure (SS unless noted)                   r18          r19
========================================== ============ ================
hold, shift FF / TT (sign-off)             -9.45 / -0.09 ps  met
clock-pin slew at TT (sign-off)            74.0 ps      **61.4 ps**
skew across the hierarchy (own check)      96.6 ps      93.2 ps
clk_core insertion, hierarchy (own check)  543.8 ps     544.8 ps
flat timing, setup SS / hold FF            +23.0 / +4.4 ps  +23.0 / +7.0 ps
hold buffers (own check, FF)               1,904        2,295
route violations                           0            0
========================================== ============ ================

The own checks on r19's final database passed: ``check-clocks`` and
``check-crossings`` at SS and FF, ``check-flat`` at SS and FF (skew over
the hierarchy 91.4 ps on both netlists) and ``check-hold-buffers`` (2,295
buffers, 6.0% of the top's cells). ``doc/crossings.rst`` was generated from
r19's crossing reports. Not run on r19: the scan shift simulation of the
top, ``check-channels`` and ``check-cells-final``, and ``make handoff``.

r20 reran the round with that change (the leaf split: 13 of the leaf's 22
registers moved to ``clkbuf_split_1``, a copy of the leaf placed at their
centroid). It routed with 0 violations, with +6.1 ps of shift hold at FF
and +32.1 ps of setup at SS (flow extraction). Its sign-off run was
started but had not finished when the work stopped, so r20 has no verdict.
