r26: the top's ECO with one reroute (repair sessions on release 1.0's top)
==========================================================================

r21's top spent about two of its 3.5 hours in three ECO sessions
(``9_1_eco_ff``, ``9_2_eco_shift_ff``, ``9_5_eco_final``), each of which
destroyed every wire and routed the whole block again. These runs started
from r21's ``8_route.odb`` with 3 threads.

Why a reroute of the changed nets was slow
------------------------------------------

Two things in the ECO session made the detailed router treat the whole block
as new work. First, the session extracted parasitics before it repaired.
Extraction rewrites every wire of the session's database: on r21's
``8_route.odb`` the wire data fell from 4,335,083 to 1,978,016 bytes and all
63,701 patch rectangles were dropped, so the old wires no longer met the
minimum-area rules that the router had fixed. This is the cause of the
million markers seen around the old wires in r06. Second, the database keeps
the first route's guides for every net, and the router routes every net that
has guides::

    [INFO DRT-0157] Number of guides:     400099
    [INFO DRT-0184] Done with 183503 vertical wires in 12 frboxes and 134169 horizontal wires in 12 frboxes.

The ECO sessions now time the routed database from the SPEF that was
extracted when it was written (``route.tcl`` leaves ``8_route.spef``). On
``9_1_eco_ff`` this gave exactly r21's timing before the ECO (+237.0 ps setup,
-1.2 ps hold at FF).

With the guides cleared on every net but the 66 changed ones, the router read
502 guides and assigned 412 wires, and iteration 0 ended with 83 violations
where r21's full route had 14,155. It still took 34:50 on 3 threads
(100 CPU-minutes, 17.8 GB), against 123 CPU-minutes for r21's full first
pass, because every worker is built and checked whatever it holds.
Iterations 1 and 2 of the router's own strategy rip up every net in each
worker and ran at the same pace, so the run was stopped. A route of only the
first pass followed by marker-only passes (``detailed_route -single_step_dr``
and ``drt::step_dr``) was then tried on the 1,101 nets that the chain below
changed: the first pass left 2,208 violations and 65 changed nets with pins
not reached, and the router stopped with DRT-0206. An incremental reroute
with 0 violations was therefore not reached.

One reroute for the top's sessions
----------------------------------

The top's sessions now repair in their own mode and corner, unroute the
changed nets and pass them on in ``<stage>.eco_nets`` with the routed SPEF.
Each later session times the untouched nets with that SPEF and the changed
nets with placement estimates, merged into one file because a second
``read_spef`` replaces the first. ``9_5_eco_final`` repairs, then routes the
block once with the full reroute that r21's sessions used (every wire
destroyed, a fresh global route). The partition still routes in each
session. The chain below ran with the trial route in its last session; the
flow's full reroute there has not been run.

=================== ============== ===================== ======================
session             r21 cells      chain cells (time)    worst slack predicted
=================== ============== ===================== ======================
9_1 func FF         33             33 (160 s)            hold +5.1 ps
9_2 shift FF        148            221 (145 s)           hold +5.1 ps
9_3 shift SS        0              0 (66 s)              hold +24.5 ps
9_eco func SS       0              0 (88 s)              setup +24.9 ps
9_5 shift FF        400            323                   hold +10.0 ps
=================== ============== ===================== ======================

The predicted slacks use placement estimates on the changed nets and were
not compared with routed ones, because the chain's final route was the
failed trial above. The func SS setup of +24.9 ps is below r21's +32.1 ps
after its reroutes; the final route decides it.
