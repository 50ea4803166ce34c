r02: partition placement under the project constraints
======================================================

With the project SDC (port budgets, 5% derates, 25 ps uncertainty) the
placed partition missed clk_core at SS by 97.5 ps, beyond the 44 ps (5% of
the period) allowed at this stage. All 87 failing endpoints were in the
correlator::

    clk_core   worst_setup_slack_ps -97.5
    clk_div2   worst_setup_slack_ps 18.8
    clk_div4   worst_setup_slack_ps 164.2
    tns_ps -2010.4
    Startpoint: u_correlator/tap_obs_i[2]$_DFF_P_
    Endpoint: u_correlator/dot_i[0][15]$_DFF_P_

The path is the observation tap register, about 135 ps of buffers that
drive its fan-out to 16 multipliers (4 lags, 4 real products each), the
8x8 product, and the 17-bit sum of two products, 26 cells in one cycle.
The next paths were the same with the other products (-96.0 and -70.6 ps)
and the 16x16 square of the held sums into ``energy`` (-79.6 and -55.8 ps).

The fix is in the RTL, in r03.
