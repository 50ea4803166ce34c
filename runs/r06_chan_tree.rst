r06: partition clock tree and hold repair
=========================================

The first tree was built with both corners loaded in one session and the
divider gates where global placement had left them. Hold was then repaired
against both corners at once, and 3,228 hold buffers went in. The divided
clocks' source latency came out at the slow value at the fast corner too
(the gate sat 125 ps from the pin at SS against about 65 ps at FF), so every
clk_core to clk_div2 path looked about 60 ps short at FF. The buffers that
repaired these paths cost their setup at SS::

    clk_div2 setup worst_slack_ps -99.3   (scan_in[1] to u_lms/basis_x_q[6]/SI, 12 hold buffers)

Two changes followed. The divider (phase counter and both gates) is moved to
the clock pin before the tree is built, so the three trees start at one
point, and hold is repaired in sessions of one corner each: FF first, then
SS with setup recovered without removing hold buffers.

========================== ======================== ========================
figure (SS unless stated)  both corners, one session one corner a session
========================== ======================== ========================
hold buffers               3,228                    1,134
clk_core setup (ps)        +4.5                     +4.5
clk_div2 setup (ps)        -99.3                    +70.2
clk_div4 setup (ps)        +206.7                   +427.4
hold, every clock (ps)     >= +10.0                 >= +17.1 (SS), >= +9.9 (FF)
========================== ======================== ========================

Both columns are scratch runs on the placed r03 netlist (commit c73bbc1 with
the new stages), placement parasitics.

The ECO stage first rerouted only the nets of new cells after an incremental
global route. On a three-cell ECO the detailed router reported 1,203,418
markers at 60% of its first pass around the old wires, so the stage now
unroutes every signal net and routes again from a fresh global route, which
takes about as long as the first detailed route (22 to 24 minutes on 8
threads).

Left open: the phase counter is clocked from the gates' own net, 130 ps
before the other clk_core registers, so clk_core skew within the partition
reads 157 ps against 80 (check-clocks). Moving the counter back onto the
register tree costs the gate-enable check about 166 ps of an 889 ps cycle and
would clear it; that needs a new tree and route.
