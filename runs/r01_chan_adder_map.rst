r01: partition synthesis with and without the stock adder map
=============================================================

The partition was synthesized twice at 4 lags and placed with the same
floorplan rules: once with the platform's adder map and ABC, and once
with an empty adder map and ``SYNTH_ARGS = -noabc``. The RTL was the
partition's first complete version, before the correlator pipeline change
of r03.

========================== ============ ===========
setting                    stock map    no map, -noabc
========================== ============ ===========
cells                      55,796       73,132
cell area (um2)            5,933.7      8,804.5
SLVT share                 6.0%         24.6%
placed WNS clk_core (ps)   -579.8       -3.7
placed WNS clk_div2 (ps)   -679.6       -8.1
placed TNS (ps)            -167,111.8   -221.7
========================== ============ ===========

The stock map builds the 16x16 products of the LMS fit and the 8x8
products of the correlator from ripple chains of full adders, which miss
the 888.9 ps and 1777.8 ps periods by more than half a nanosecond. The
flow keeps the empty map with ``-noabc``, at 48% more area. The -3.7 ps
figure was timed with the flow's interim constraints, before the project
SDC and its port budgets existed; r02 is the same netlist family under the
project SDC.

Not checked: whether a mixed setting (the stock map for the adders, Yosys
for the multipliers) keeps the timing at less area.
