r03: partition placement after pipelining the correlator
========================================================

The correlator now registers its four products a lane before their sum,
and forms each square of the held sums from byte halves (high squared,
cross product, low squared) registered before their addition. Both add a
cycle to a path that has no feedback, so only the pass's tags are delayed
to match; the element takes 6 more cycles (12,406 in the partition bench).

=================== ========= =========
figure              r02       r03
=================== ========= =========
cells (synthesis)   72,265    71,764
flip-flops          3,276     3,634
WNS clk_core (ps)   -97.5     +13.1
WNS clk_div2 (ps)   +18.8     +70.2
WNS clk_div4 (ps)   +164.2    +465.5
TNS (ps)            -2,010.4  0.0
=================== ========= =========

The worst path is now the observation tap into a product register
(``u_correlator/tap_obs_i[4]`` to ``g_lane[2].mul_ii[15]``). The timing is
at placement, with ideal clocks and placement parasitics; the clock tree
and routing are not run yet.
