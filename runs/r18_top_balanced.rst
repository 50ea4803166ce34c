r18: the top with the raised tree, first sign-off run since r13
===============================================================

r18 rebuilt the top from the tree stage on (commit c9ffb55) on the r15
partition views, which r17 reproduced from a clean checkout. Synthesis and
placement were unchanged from r16.

Cause and fix
-------------

In r16 the balancing pass set each chain's target once. The chains' first
buffers then loaded the tree nets and moved the register mean by 20 ps, so
after routing the SRAM clock pins came up to 37 ps early and ``u_chan2``,
whose chain already starts at the clock port, 42 ps late: 101.5 ps of skew
across the hierarchy. r18's pass chains the pins again until none moves,
and while a pin fed from the port itself stays late it raises the whole
register tree by a BUFx12f at its root. Four buffers raised the mean by
71 ps at the tree (placement parasitics), after which every pin met its
target within 12 ps but three SRAMs (up to +19 ps). Each chain now ends in a
buffer at its pin, where the last step of wire had given a partition's
13 fF clock pin 125 ps of slew. Global routing caps the top's wires at
120 um and repairs slew with a 20% margin (429 buffers on 370 long nets),
for the 139 um net into the ``scan_out[24]`` port buffer that reached
411 ps after routing in r16.

Results
-------

The tree stage gave 63.2 ps of skew across the hierarchy (own check,
placement parasitics). Global routing had no overflow. Detailed routing
ended with 0 violations in 34 minutes. The ECO repaired hold in ``func`` at
FF (-1.2 ps, 33 cells) and in ``shift`` at FF (-25.5 ps, 148 cells), each
with a full reroute. The shift session at SS and the ``func`` session at SS
found nothing to repair. After the shift round at FF the flow's own timing
still read -5.2 ps in shift mode at FF.

``signoff run signoff/txhm_top.toml --record`` ended SIGNOFF FAIL. Six
checks failed only on pending rows under which nothing failed any more
(structure, crossings, gatesim, macros, routing, electrical), and two real
misses stood open:

::

    fail hold/shift/FF: -0.00945 ns (at least 0), smp_tvalid to u_receiver/beat_valid$_SDFF_PN0_/D; 31 of 20337 endpoints miss
    fail hold/shift/TT: -9.4e-05 ns (at least 0), scan_in[34] to u_fifo/entry[540]$_DFFE_PP_/SI; 1 of 20337 endpoints miss
    fail slew/func/TT: 73.962 ps (at most 60), g_part[2].u_port/chan_wb_ready$_SDFF_PN0_/CLK; 8 of 6150 pins over

The port register ``g_part[2].u_port/chan_wb_ready`` hung 79 um from its
level-4 driver, with no leaf nearer than 64 um, and the BUFx8 leaf
``clkbuf_leaf_14`` drove 22 registers, six of them at 61 to 66 ps.

======================================= ============ ================
figure (SS unless noted)                r16          r18
======================================= ============ ================
skew across the hierarchy (own check)   101.5 ps     96.6 ps
clk_core insertion, hierarchy           501.5 ps     543.8 ps
flat timing, setup SS / hold FF         not run      +23.0 / +4.4 ps
setup, func (sign-off)                  not run      +31.2 ps
hold, func FF / shift FF (sign-off)     not run      +4.4 / -9.45 ps
clock-pin slew at TT (sign-off)         not run      74.0 ps
hold buffers at the tree stage          1,931        1,723
power, IR drop (sign-off)               not run      173.8 mW, 0.74%
route violations                        0            0
======================================= ============ ================

The own checks on the final database: ``check-clocks`` (SS and FF),
``check-crossings`` (SS and FF, with the asynchronous bounds),
``check-flat`` and ``check-hold-buffers`` passed. The top's 1,904 hold
buffers are 5.0% of its cells; the largest classes are SRAM pins (633)
and scan hops (619).

The last ECO round (r19) mends the clock pins and repairs shift hold at FF
to wider margins.
