r08: partition routed, filled and signed off
============================================

The partition went from the r06 tree through global and detailed routing
(22 minutes of detailed routing on 8 threads, 0 markers), the ECO (FF: no
repair; SS: one cell for an 8.0 ps hold miss, then a full reroute), fill,
GDS and a whole sign-off run with ``--record``.

The first sign-off run of this layout failed routing and DRC with 13,308
M2 minimum-area markers and 15,902 V1 enclosure faults::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO extracted its parasitics and then wrote its database, so the
router's patches were lost. It now copies an unchanged database and writes
a repaired one before extracting. With that, routing and DRC pass.

================================== ============== ==============
figure (sign-off)                  first run      after the fix
================================== ============== ==============
router markers                     18,830         0
DRC violations (kit deck)          16,840         0
setup func SS / TT / FF (ps)       +17.5 / +127.9 / +173.2 (both)
hold func SS / TT / FF (ps)        +23.4 / +17.6 / +9.3 (both)
hold shift SS (ps)                 -54.6          -54.6
power, TT, workload (mW)           14.54          14.54
IR drop (%)                        0.27           0.27
utilization (%)                    51.2           51.2
================================== ============== ==============

Three checks stay open, each in ``signoff/pending``: shift-mode hold from
``scan_en`` to 13 SE pins, the missing input buffer on ``scan_en``
(buffer_ports skips an input under case analysis), and the RTL check's
register pairing in the correlator accumulators. Gate-level simulation of
all six partition runs on the final netlist passes from four seeds.

The own checks on the routed partition and its SPEF: clock report fails
only on clk_core skew (143.0 ps at SS, the two phase-counter flops, see
r06); the crossing report passes at SS and FF (worst crossing setup
+26.3 ps, clk_div4 to clk_core); the scan shift passes all 8 chains and
fails on the swapped-SI copy.
