r22: synthesis for area at the same period
==========================================

Release 1.0 synthesizes both levels with an empty adder map and
``SYNTH_ARGS = -noabc`` (r01). The partition then holds 73,436 cells and
8,908.4 um2 before scan, and 9,231.9 um2 of standard cells on the routed
layout. r22 tried the candidates below on the partition's RTL of release
1.0, each synthesized, floorplanned from its own area at 58% and 3:2, and
placed with the flow's placement repair at SS (scan, clock gates, 5% OCV and
25 ps of setup uncertainty in). The table reads the ``5_2_place`` reports,
and its columns A to G are the rows r22a to r22g of the runs table.

Finding the Booth pass idle
---------------------------

A first run with ``SYNTH_ARGS = -booth`` changed nothing. The flow's
hierarchical synthesis runs its first coarse pass without arguments, and
its ``alumacc`` turns every ``$mul`` into a ``$macc`` before the second
pass, which carries the arguments, gets to ``booth``. The log showed the
pass with no product mapped. The Booth pass now runs in the canonicalize
hook (``flow/txhm_chan/canonicalize.tcl``), after ``wreduce``. The
canonicalized design then keeps as ``$mul`` only the four multiplications
by 3 in the regrowth filter, whose constant is below the pass's 4-bit floor,
and holds the other products as partial-product logic with 244 multi-bit
``$fa`` compressor cells.

Candidates
----------

========================= ======== ======== ======== ======== ======== ======== ======== ========
setting                   r21      A        B        C        D        E        F        G
========================= ======== ======== ======== ======== ======== ======== ======== ========
synthesized cells         73,436   66,191   65,782   55,545   62,599   63,323   61,496   62,284
synthesized area (um2)    8,908.4  7,796.5  7,715.7  6,171.9  7,246.0  7,340.2  7,130.1  7,220.3
placed cells              72,076   62,783   62,853   (a)      64,262   63,456   63,299   65,030
placed area (um2)         9,095.5  7,845.6  7,807.2  (a)      7,686.8  7,636.8  7,585.3  7,764.4
SLVT share placed         26.8%    24.0%    20.5%    5.0% (b) 11.1%    13.7%    10.7%    10.8%
WNS clk_core (ps)         +32.0    +40.9    +31.3    (a)      -11.9    +46.0    -12.8    -11.3
WNS clk_div2 (ps)         +24.1    +12.1    +4.8     -316.6   -23.6    -13.2    -15.4    -14.2
WNS clk_div4 (ps)         +177.6   +143.7   +224.0   (a)      +157.9   +154.3   +167.6   +205.6
TNS (ps)                  0.0      0.0      0.0      -99,868  -352.0   -124.8   -373.2   -373.6
========================= ======== ======== ======== ======== ======== ======== ======== ========

- r21: empty adder map, ``-noabc``, no Booth (release 1.0).
- A: Booth, ``-noabc``.
- B: Booth, ``abc -fast`` in the generic pass (``SYNTH_ARGS`` empty).
- C: Booth with the platform's adder map (``FAx1`` and ``HAxp5`` cells
  from ``extract_fa``), ``abc -fast``. (a) The placement repair was stopped
  after 3,989 moves at -316.6 ps; (b) synthesized share.
- D: Booth, and every Booth compressor cell mapped to ``FAx1`` by the
  project's map (``flow/txhm_chan/fa_map.v``), ``-noabc``.
- E: as D, in the fit and the regrowth filter only.
- F: as D, with ``abc -fast``.
- G: as D, with Han-Carlson carry trees in place of the flow's Kogge-Stone.

What sets the depth
-------------------

In C, ``extract_fa`` finds full adders in the carry logic of the final
adders too, and the worst path (``u_lms/err_grad_w1_i[31]``, -1004.0 ps at
global placement) runs through 14 ``FAx1`` and ``HAxp5`` cells in carry
order, a ripple chain between lookahead pieces. It also puts the
platform's ``HAxp5``, which the dont-use list bars, in the netlist by
direct instantiation. The project's map (D to G) takes only the Booth
compressors, so the final adders stay parallel-prefix.

In D, F and G the worst ``clk_core`` paths are the correlator's 8 x 8
products (``g_lane[*].mul_*``) and the step-shift square, where a
compressor's ``SN`` output drives up to eight loads at 84 ps, against about
30 ps for the gate version. The fit's products have twice the period on
``clk_div2``. E keeps gates in the correlator and step-shift, and its
``clk_core`` slack is +46.0 ps. Its worst ``clk_div2`` path
(``u_lms/err_grad_w3_q[31]``, -13.2 ps) is the fit's error product into its
accumulator, within 1% of the period, which the tree stage's repair with
propagated clocks is left to close.

Han-Carlson trees (G) added area in repair and gained no slack. ``abc
-fast`` (B, F) saves about 1% of area.

Decision
--------

E is taken: the Booth pass in the canonicalize hook and ``FAx1``
compressors in the fit and the regrowth filter, ``-noabc`` and the empty
adder map kept. It places at 7,636.8 um2, 16.0% below r21, with 13.7% SLVT.
The partition outline follows from its area (see the specification,
Derived sizes): core 94.176 x 141.480 um, die 96.768 x 143.640 um.

Sign-off's ``size``, ``equiv``, ``rtl`` and ``gatesim`` checks were run on
E's synthesized and placed netlists (``--only``, with the placed database
as the final one): all four pass. ``rtl`` proves 10,834 of 11,415 compare
points and checks the other 581 (correlator products) over 20,000 random
cycles, which the check allows and notes.

The top
-------

The top holds one product and no wide adders. Its synthesis with ``abc
-fast`` (r22t) gave 35,229 cells and 4,439.1 um2 against 35,421 and
4,443.6 um2, and placed at 4,972.3 against 4,970.4 um2 with clk_core slack
+29.7 ps against +68.5 (r21's partition views). The top keeps its setting.

Not tried: a Wallace tree of 4:2 compressors, and ``ABC_AREA``, which the
platform notes describe as costing area on this kit.
