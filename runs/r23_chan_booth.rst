r23: the partition on the Booth netlist
=======================================

r23 builds the partition from candidate E of r22 (Booth products,
full-adder compressors in the fit and the regrowth filter) to the routed
views, in ``build/`` of the working checkout, at 8 threads. The outline came
from the floorplan's derivation with release 1.0's growth of 1.013:

::

    floorplan: 63323 cells, 7340.2 um2 synthesized, 275.6 um2 more with scan
    floorplan: core 94.176 x 141.480 um from (7340.2 + 275.6) um2 x 1.013 / 0.58, die 96.768 x 143.640 um

The stages up to routing ran on the scripts of commit 5145150 except the
tree stage, which ran on the version before it. The new tree stage gives
release 1.0's partition database byte for byte, so the result does not
depend on it.

The ECO
-------

The first ECO session at FF found three hold misses of up to 1.0 ps, all on
``scan_in`` ports through their input buffers in ``func`` with the scan
enable free. Three new cells would have cost a full reroute, which the
routing stage had just shown to take 73 minutes. The session was stopped,
and the ECO now first slows failing hold paths by threshold swaps
(``flow/eco_hold.tcl``). The flavors of a cell share their pin and
obstruction shapes, so the routed wires stay valid:

::

    eco: worst setup 176.2 ps, worst hold -1.0 ps, 0 slew and capacitance violations
    eco: hold swap round 1, 3 endpoints under 5 ps, 3 cells slowed
    eco: 3 cells slowed, worst setup 176.2 ps, worst hold 2.7 ps

The three ``scan_in_buffer`` cells went from LVT to RVT. The sessions also
time from the parasitics extracted when the database was routed, because
extraction in a session rewrites every wire without the router's patches
and the database written after it would need a new route. The routing
stage now leaves that SPEF (``8_route.spef``). r23 had been routed before
that change, so its ``8_route.spef`` is a copy of the stopped session's
extraction of ``8_route.odb``. The other three sessions found nothing to
repair (``func`` at SS: setup +37.9 ps, hold +14.2 ps).

Results
-------

=================================== ============ ============
figure                              r21          r23
=================================== ============ ============
synthesized cells                   73,436       63,323
routed cells                        73,436 (a)   65,047
standard-cell area routed (um2)     9,231.9      7,786.9
utilization of the core             59.0%        58.8%
SLVT share routed                   26.3%        14.1%
die (um)                            104.976 x    96.768 x
                                    156.072      143.640
=================================== ============ ============

(a) the synthesized count, as runs.csv gives it for r21.

The routed area is 15.7% below release 1.0's, short of the 20% that
release 1.1 asks for. The growth from the scan netlist to the routed layout
was 1.030 (7,615.8 to 7,840.5 um2 of cells and taps), not 1.013, because
with fewer cells the tree, the hold buffers and the repairs weigh more. The
floorplan now uses 1.030.

Stage times at 8 threads, against r21's release build:

=================== ========== ==========
stage               r21 (s)    r23 (s)
=================== ========== ==========
synthesis           450.1      286.1
global placement    256.5      396.4
placement           186.8      266.6
tree and hold       464.4      559.2
global route        348.0      940.5
detailed route      3,167.9    4,362.6
ECO, four sessions  419.4      358.8
final               108.8      154.3
=================== ========== ==========

Detailed routing took 38% longer on 14% fewer cells. Its first pass left
17,991 violations against 14,331, and after the third pass 2,636 against
1,151, with 745 M1 spacing violations and 202 M1 shorts where r21 had 19
and none. ``FAx1`` carries its three inputs as M2 rails across most of its
width, and the compressor trees place them side by side. Global routing
took 2.7 times as long because setup fell from +0.1 to -73.6 ps between
the tree's placement parasitics and global-route parasitics, against about
40 ps in r21, and the repair at global route is slow. A trial with the
full adders padded by one site was started and failed at once on the
padding command's master list, so padding is untried.

Sign-off
--------

``signoff run signoff/txhm_chan.toml`` on r23 (out folder
``build/signoff/r23_chan``) passed 27 checks. It failed only ``record``,
whose figures are release 1.0's (for example ``synth_cells`` 63,323 against
the recorded 73,436); the record is written again with the release run.

=================================== ============ ============
figure (sign-off)                   r21          r23
=================================== ============ ============
setup at SS, TT, FF (ps)            +18.4 +127.6 +37.9 +132.6
                                    +169.7       +174.2
hold at SS, TT, FF (ps)             +19.0 +15.4  +14.5 +9.5
                                    +7.1         +4.2
``shift`` hold at SS, FF (ps)       +19.3 +7.1   +20.2 +6.9
workload power at TT (mW)           15.12        14.17
of it, clock tree (mW)                           2.43
IR drop                             0.58%        0.33%
clock insertion, skew (ps)                       248.1, 45.4
mutants caught, all and control                  93.3%, 80.0%
=================================== ============ ============

The own checks on r23 pass: ``check-floorplan`` (58.8%), ``check-clocks``
at SS and FF (clk_core skew 34.3 ps, insertion 264.7 ps), ``check-crossings``
at SS and FF, and the scan shift through all 8 chains. The hold-buffer
check and the four-state runs were not repeated on r23. The power is 6.3% below release 1.0's, short of the
10% that release 1.1 asks for: flip-flops take 5.78 mW and the clock tree
2.43 mW, and neither shrinks with the logic.
