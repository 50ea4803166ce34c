Meiningen-TXHM integration
==========================

Meiningen-TXHM comes to you as one hardened block, ``txhm_top``, with a die
of 321.584 x 313.740 um in ASAP7. It contains the four channel partitions
(``u_chan0`` to ``u_chan3``, hardened on their own and placed as macros), 13
SRAMs and the top's own logic, and it uses the layers M1 to M7. Its function, ports
and registers are given in *Meiningen-TXHM specification* and
*Meiningen-TXHM interface*. This page tells you how to clock, reset, place,
supply and test the block in your chip.

The hand-off set (``make handoff``, in ``build/handoff/``) holds, for each
level, the GDS, the LEF, Liberty views at SS, TT and FF, the netlist with and
without supply pins, SPEF, DEF and the functional and shift constraints,
with a list of SHA-256 checksums. The partition's LEF and Liberty in it are
the ones that the top was built and signed off with. The Liberty views are
written from the routed layout in functional mode, one corner a session, from
constraints without a driving cell and without the 5% timing derate, which
you apply to the block as to any cell. The constraints call the sign-off
command's ``at_mean_arrival`` procedure, so you need that command's SDC
procedures to read them as delivered.

Every figure on this page comes from run r31 (commit fdb9d94), one
``make signoff`` from an empty build folder whose top stages were brought
to that commit in its clone, unless another run is named. Both levels are
signed off: ``signoff run`` ends SIGNOFF PASS at the partition and at the
top, in ``func`` and ``shift`` at every corner, and every own check of the
run passed. ``signoff run --release`` passed at the partition and has not
run on the top. The open items are listed at the end of this page.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - notes
   * - ``clk_core``
     - ``clk_core``, north edge next to the north-east corner, M5
     - 888.889 ps (1.125 GHz)
     - ``func``
     - drives a BUFx24 at the root of the block's tree and the first
       buffer of ``u_chan2``'s clock chain
   * - ``clk_div2``
     - none
     - 1777.8 ps
     - ``func``
     - clock gate on ``clk_core`` in each partition
   * - ``clk_div4``
     - none
     - 3555.6 ps
     - ``func``
     - clock gate on ``clk_core`` in each partition and at the top
   * - ``clk_smp``
     - ``clk_smp``, south edge, M5
     - 2034.505 ps (491.52 MHz)
     - ``func``
     - asynchronous to ``clk_core``
   * - ``pclk``
     - ``pclk``, west edge, M4
     - 10 ns (100 MHz)
     - ``func``
     - asynchronous to ``clk_core``
   * - ``clk_scan``
     - the ``clk_core`` pin
     - 10 ns (100 MHz)
     - ``shift``
     - feeds every register through the open divider gates and the clock
       muxes

Every crossing between ``clk_core``, ``clk_smp`` and ``pclk`` is
synchronized inside the block, so you need no phase relation between these
clocks. They must not run faster than the periods above, because the capture
FIFO is sized for the specified clocks (see *Meiningen-TXHM specification*,
section Capture). The block was timed with 25 ps of setup and 10 ps of hold
uncertainty, a 5% derate on cells and 10% on the SRAMs, a BUFx2_ASAP7_75t_R
driving every input and 5 fF on every output.

Port budget references
~~~~~~~~~~~~~~~~~~~~~~

Each budget is the part of the cycle that lies outside the block, and it is
counted from the reference given here. "Mean arrival" is the sign-off
command's ``at_mean_arrival``: the budget counts from the register whose
clock arrival, midway between early and late, lies nearest the mean of the
clock's registers at every corner. Clock gates, dividers, the SRAMs and the
partitions are left out of that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - clock pin
     - counted from
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_alarm``
     - ``func``
     - ``clk_core``
     - ``clk_core``
     - mean arrival of ``clk_core`` at the top's registers
   * - ``smp_tvalid``, ``smp_tdata``, ``smp_tuser``, ``sw_sel``, ``sw_strobe``
     - ``func``
     - ``clk_smp``
     - ``clk_smp``
     - mean arrival of ``clk_smp``
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - ``pclk``
     - mean arrival of ``pclk``
   * - ``scan_in``
     - ``func``
     - ``clk_core``
     - ``clk_core``
     - the clock edge at the pin, and a maximum delay of 888.889 ps to any
       register with clock latency ignored
   * - ``scan_out``
     - ``func``
     - none
     - none
     - a maximum delay of 888.889 ps from any register, clock latency ignored
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_apb_n``
     - both
     - none
     - none
     - a maximum delay of 888.889 ps to their synchronizers, clock latency
       ignored, removal not checked
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and every
       functional port
     - ``shift``
     - ``clk_scan``
     - ``clk_core``
     - mean arrival of ``clk_scan``
   * - ``scan_mode``
     - ``func``
     - none
     - none
     - static at 0, not timed

In ``func`` mode ``scan_en`` is also static at 0.

Clock arrival
~~~~~~~~~~~~~

The sign-off command reports the mean clock arrival that the port budgets
count from (its figures ``clock_arrival_*``). In r31 it is:

============== ============ ============ ============
clock          SS           TT           FF
============== ============ ============ ============
``clk_core``   457.0 ps     356.4 ps     299.0 ps
``clk_scan``   465.9 ps     360.9 ps     301.0 ps
============== ============ ============ ============

The project's own clock report (``make check-clocks`` on the final layout
and its SPEF) takes each register's late arrival, with the 5% late derate,
and counts the SRAM clock pins with the top's registers. Its means
therefore lie later than the reference. The latest ``clk_core`` arrival is
at a partition's registers.

============ ============== ================ ==============
clock        mean at SS     latest at SS     mean at FF
============ ============== ================ ==============
``clk_core`` 492.7 ps       537.7 ps         320.6 ps
``clk_div4`` 495.0 ps       499.9 ps         308.7 ps
``clk_smp``  215.4 ps       229.8 ps         123.3 ps
``pclk``     150.8 ps       153.1 ps         83.0 ps
============ ============== ================ ==============

Clocking the results logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the results budgets count from the reference arrival, your
registers that drive ``res_ready`` and take ``res_valid``, ``res_data`` and
``res_alarm`` must be clocked at that arrival, measured from the clock edge
at the block's ``clk_core`` pin. Let ``L`` be the arrival at those registers
after the edge at the pin, and take the reference of r31 at SS:

::

    period                              888.9 ps
    results budget outside the block    355.0 ps, inputs and outputs
    reference arrival (SS, r31)         457.0 ps

    outputs: data leave the pin by 457.0 + (888.9 - 355.0) = 990.9 ps,
             and your edge comes at L + 888.9 ps
             time left to you = L + 888.9 - 990.9 = 355.0 + (L - 457.0) ps

    res_ready: it must reach the pin by 457.0 + 355.0 = 812.0 ps
             time left to you = 812.0 - L = 355.0 - (L - 457.0) ps

    L = 457.0 ps      355.0 ps each way
    L = 0 (the pin)   355.0 - 457.0 = -102.0 ps for the outputs

Your tree must therefore reach these registers 457.0 ps after it reaches
the block's ``clk_core`` pin at SS, 356.4 ps at TT and 299.0 ps at FF.
Every picosecond by which ``L`` departs from the reference is taken from the
output budget (``L`` early) or from the ``res_ready`` budget (``L`` late).
Both minimums are 0, so hold across these ports also rests on this balance.
The same rule holds for your sample-side logic against ``clk_smp`` and for
your APB logic against ``pclk``. The results port registers ``res_ready`` and
its outputs in a skid buffer at the west edge.

Resets
------

Every reset is active low, asserted asynchronously and released
synchronously by a two-stage synchronizer in each domain that it clears
(see *Meiningen-TXHM specification*, section Resets). The synchronizers are
the only flip-flops with an asynchronous clear, and they are not on the scan
chains.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - synchronizers (domain)
     - minimum length
     - what it alone does
   * - ``rst_core_n``
     - south edge, M5
     - ``u_resets.u_core_sync`` (``clk_core``), ``u_core_smp_sync``
       (``clk_smp``), ``u_core_apb_sync`` (``pclk``)
     - 72 ``clk_core`` cycles (64 ns), and at least five ``clk_smp`` and
       five ``pclk`` cycles
     - Resets all ``clk_core`` and divided-clock logic of the top and the
       partitions, the register file, the counts and the flags. It holds the
       capture path and the APB bridge in reset. An element in progress is
       lost. The SRAM contents stay but are not used until written again.
   * - ``rst_smp_n``
     - south edge, M5
     - ``u_resets.u_smp_sync`` (``clk_smp``), ``u_smp_core_sync``
       (``clk_core``)
     - 8 ``clk_smp`` cycles (16.3 ns), and at least five ``clk_core``
       cycles
     - Resets the sample receiver and the switch control, and holds the
       capture FIFO, the capture writer and the switch toggles in reset. It
       aborts the capture in progress, which the scheduler then repeats
       (see *Meiningen-TXHM specification*, section Resets).
   * - ``rst_apb_n``
     - west edge, M4
     - ``u_resets.u_apb_sync`` (``pclk``), ``u_apb_core_sync``
       (``clk_core``)
     - 6 ``pclk`` cycles (60 ns), and at least five ``clk_core`` cycles
     - Resets the APB slave and holds the APB bridge in reset. The register
       file keeps its contents.

After ``rst_core_n`` rises, the phase counters of all dividers leave reset
in one ``clk_core`` cycle. The top and the four partitions release the rest
of their logic in the same cycle, 13 ``clk_core`` cycles after
``rst_core_n`` rises. The partitions take their reset from the top's
pipeline, so you drive none of their resets. Because ``CTRL`` is reset by
``rst_core_n``, your software must set ``CTRL.RUN`` again after every core
reset. While only the core side is in reset, an APB access ends after one
wait state with ``apb_pslverr`` high and has no effect. ``res_valid`` falls,
and a result that was being sent is cut off, as *Meiningen-TXHM interface*,
section Results, gives.

The resets stay asynchronous in shift mode and reach only their
synchronizers, which then run on ``clk_scan``.

Ports and pins
--------------

The floorplan fixes the edge, the layer and the span of each group of pins.
Within a span the pin placer orders the pins by wire length, so the buses
are not in bit order and groups are interleaved (in r31, for instance,
``res_data`` and the APB pins alternate on the west edge). Take the position
of each pin from the LEF. The spans below are from the r31 database,
measured along the edge from the south-west corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um, r31)
     - input budget
     - output budget
   * - ``res_ready``
     - west
     - M4
     - 152.844
     - 355 ps
     -
   * - ``res_valid``, ``res_data[63:0]``, ``res_alarm``
     - west
     - M4
     - 149.484 to 156.108
     -
     - 355 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - west
     - M6, except ``apb_paddr[1:0]``, ``apb_pwdata[9:8]`` and ``apb_pwrite``
       on M4
     - 146.448 to 156.048
     - 5 ns
     -
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - west
     - M6
     - 150.288 to 154.640
     -
     - 5 ns
   * - ``pclk``, ``rst_apb_n``
     - west
     - M4
     - 153.516, 149.388
     -
     -
   * - ``smp_tvalid``, ``smp_tdata[63:0]``, ``smp_tuser[6:0]``
     - south
     - M5
     - 156.780 to 165.228
     - 915 ps
     -
   * - ``smp_tuser[7]`` (unread)
     - south
     - M5
     - 103.212
     - 915 ps
     -
   * - ``sw_sel[5:0]``, ``sw_strobe``
     - south
     - M5
     - 157.068 to 164.652
     -
     - 815 ps
   * - ``clk_smp``, ``rst_smp_n``, ``rst_core_n``
     - south
     - M5
     - 165.324, 160.716, 160.812
     -
     -
   * - ``scan_in`` and ``scan_out`` ``[7:0]`` and ``[23:16]``
       (``u_chan0``, ``u_chan2``)
     - south
     - M5
     - 99.180 to 102.156
     - 4 ns in ``shift``
     - 4 ns in ``shift``
   * - ``scan_in`` and ``scan_out`` ``[15:8]`` and ``[31:24]``
       (``u_chan1``, ``u_chan3``)
     - south
     - M5
     - 219.372 to 222.348
     - 4 ns in ``shift``
     - 4 ns in ``shift``
   * - ``scan_in[39:32]``, ``scan_en``, ``scan_mode``
     - south
     - M5
     - 102.252 to 103.116
     - 4 ns in ``shift``
     -
   * - ``scan_out[39:32]``
     - south
     - M5
     - 160.332 to 164.940
     -
     - 4 ns in ``shift``
   * - ``clk_core``
     - north
     - M5, 0.024 x 0.192 um
     - 319.596
     -
     -

The west span is the mouth of the horizontal channel between the north and
south partitions, and the south span is the width between the two south
partitions. Every minimum budget is 0. The block routes on M2 to M7 (clock
nets on M4 to M7), and its LEF obstructs every layer that it occupies, so
your routes over the block must stay on M8 and above.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
Its supply pins are 30 ``VDD`` and 30 ``VSS`` straps on M7, each 0.544 um
wide, running north to south over the whole die height at a pitch of
10.8 um. The first ``VSS`` strap starts at x = 1.160 um and each ``VDD``
strap lies 0.672 um east of its ``VSS`` strap (r31 database). Inside the
block the partitions' M6 supply pins and the SRAMs' M4 supply pins are joined
to these straps. You feed the block from above M7.

Power is measured by the sign-off command on the final netlist at TT, with
the activity of the bench's sustained workload run (``test=workload``) and
``clk_core`` at its period. The static drop is computed at that power with
ideal supplies at the level's own pins.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - power
     - static drop
     - share of the 3% limit
   * - partition ``txhm_chan``
     - M6, 27 shapes each of ``VDD`` and ``VSS``
     - 14.23 mW
     - 0.33%
     - 1.0%
   * - top ``txhm_top``, partitions and SRAMs included
     - M7, 30 shapes each of ``VDD`` and ``VSS``
     - 170.0 mW
     - 0.94%
     - 2.0%

The top's figure counts each partition at the partition's own 14.23 mW. An
SRAM counts only with what its Liberty view and the locked macro power
state. The limits lock 4.0 mW for each of the eight capture SRAMs and the
state SRAM and 6.0 mW for each of the four trend banks, 60.0 mW in all.

The specification holds the static drop on each rail to 3% of the supply and
shares it as 1.0% for the partition and 2.0% for the top (see
*Meiningen-TXHM specification*, section Power). The partition's drop is
measured from its M6 pins and the top's from its M7 pins, and the limits of
both levels lock these shares. The top's drop run loads each partition's M6
pins with that partition's own power (see *Design review*, finding R18), so
a cell inside a partition sees at most the two drops together. In r31 that
sum is 0.94 + 0.33 = 1.27%, against 3%. The specification gives your
chip's grid no share of the 3%, so the block expects its full supply at its
M7 pins, and the drop of your grid up to them counts against your own
budget.

Scan
----

The block has 40 scan chains. Each partition has 8 and the top has 8 of its
own. Chain ``c`` of partition ``p`` runs from ``scan_in[8p + c]`` to
``scan_out[8p + c]``, and chain ``k`` of the top from ``scan_in[32 + k]`` to
``scan_out[32 + k]``. The chains are stitched by location at global
placement, so they exist only in the netlist (the RTL drives ``scan_out``
low).

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops, chain 0 to 7
     - lockup latches, chain 0 to 7
     - run
   * - each partition, ``scan_in[8p + 7:8p]``
     - 473, 474, 472, 473, 473, 472, 472, 472 (3,781 in all)
     - 1, 2, 1, 0, 0, 0, 0, 0
     - r31
   * - top, ``scan_in[39:32]``
     - 767, 767, 767, 765, 766, 766, 766, 766 (6,130 in all)
     - 2, 2, 1, 1, 0, 0, 0, 0
     - r31

The block has 21,254 flip-flops on chains, and the
longest chain, 767 flip-flops, sets the shift length. The specification
allows at most 800 a chain. The 14 flip-flops of the seven reset
synchronizers are not on the chains.

Each flip-flop takes its scan input from the inverted output of the one
before it, so a chain with an odd number of flip-flops delivers its data
inverted at ``scan_out``. The scan shift simulation found this on every
chain of r31: partition chains 0, 3 and 4 and the top's chains
32 to 35 are inverted, and the others are not. The stitch stage writes the order
of the flip-flops of every chain to its chain report, and the scan shift
simulation checks the netlist against that report.

.. list-table::
   :header-rows: 1

   * - signal
     - shift
     - capture
     - functional
   * - ``scan_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``clk_core`` pin
     - ``clk_scan``, 10 ns
     - ``clk_scan``, 10 ns
     - ``clk_core``, 888.889 ps

With ``scan_mode`` at 1 every divider gate is open and the clock muxes in
front of the ``clk_smp`` and ``pclk`` logic select the ``clk_core`` pin, so
every register runs on ``clk_scan`` and the ``clk_smp`` and ``pclk`` pins
are not used. ``scan_mode`` must be static within each mode. The scan shift
simulation gives four ``clk_scan`` cycles with ``scan_mode`` high before the
first shift, so that the clock gates' latches open, and holds every other
input low, the resets included.

The top's ``shift`` constraints hold ``scan_mode`` at 1 only at the select
pins of the two clock muxes (``u_smp_clock_mux`` and ``u_apb_clock_mux``),
so the muxes pass ``clk_core`` to the ``clk_smp`` and ``pclk`` logic. The
partition's hold it nowhere. Otherwise ``scan_mode`` is a scan input with
the scan budget at both levels. The divider gates of the top and the
partitions therefore pass ``clk_scan`` as they pass ``clk_core`` in
``func``, and every register, those on ``clk_div2`` and ``clk_div4``
included, is timed in ``shift``. Hold ``scan_mode`` the same way in your
chip's ``shift`` constraints. OpenSTA passes no clock edge through an
integrated clock gate whose test enable is held at 1, so a case analysis of
1 on a ``scan_mode`` net that reaches the gates leaves every register behind
them untimed.

Where a chain passes from one clock tree of the block to another, a lockup
latch (``scan_lockup_<chain>_<n>``, a DLLx1 that is open while the launching
clock is low) holds the bit for half a cycle. Every chain ends on a
``clk_core`` flip-flop, so every ``scan_out`` is launched from the
``clk_core`` tree.

To stitch the block into your chains:

* Connect all 40 chains, either to chains of your own or to your scan pins.
  If you join several block chains in series, their lengths and inversions
  add.
* Time ``scan_mode``, ``scan_en``, each ``scan_in`` and each ``scan_out``
  at 4 ns of the 10 ns test cycle outside the block, counted from the mean
  arrival of ``clk_scan`` at the block's registers. The minimum is 0 at both
  ends.
* Put a lockup latch wherever your chain passes between your tree and the
  block's, as the block does between its own trees, unless your registers
  next to the block are clocked at the block's mean arrival. That arrival in
  shift mode is not yet measured by any check of the project. Sign-off's
  slack check in ``shift`` mode times the scan ports against it on
  run r31 (commit fdb9d94).
* Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. In
  ``func`` mode ``scan_in`` is bounded only by one ``clk_core`` period.

In r31 shift timing met setup by 3.52 ns and hold by 29.6 ps at SS and
4.5 ps at FF in the partition's sign-off, and hold by 23.4 ps at SS and
2.9 ps at FF in the top's, whose least ``shift`` setup slack, 577.8 ps, is
the recovery check of ``rst_core_n``. The scan shift simulation
(``make scan-sim``) passed the 8 chains of the final partition netlist and
the 40 chains of the final netlists of both levels together. The flat
timing check over both levels (``make check-flat``) measures the scan
clock's skew over the hierarchy in ``shift`` on these layouts at 78.3 ps
at SS against 100 ps (r31).

Estimates from the SRAM views
-----------------------------

The SRAM views of the kit are typical only, and every corner reads them. The
following figures therefore rest on typical SRAM timing or power and are
estimates:

* Every timing path at SS and FF that starts or ends at an SRAM, among them
  the capture read data into the partitions, the collector's writes, the
  neighbor test's and the results port's reads of the state SRAM and trend
  banks, and the APB memory reads. The constraints derate the SRAM cells by
  10% early and late, against 5% for the other cells. The top's slack
  figures (for instance setup +20.0 ps at SS, r31) are estimates wherever
  their worst paths touch an SRAM.
* The partition's budget of 580 ps for the capture read data, which was
  derived from the SRAM's typical clock-to-output time of 218 ps plus 10%.
* The top's power (170.0 mW) and static drop (0.94%), in which each
  SRAM counts at its locked power.
* The flat timing of both levels (setup +20.0 ps at SS, hold +0.6 ps at FF), which reads the same
  SRAM views.

Note also that sign-off's LVS and DRC treat the SRAMs as black boxes with
their LEF pins only, and that the SRAM clock pins enter the skew figures with
the top's wire to the pin alone.

Open items
----------

Both levels end SIGNOFF PASS in run r31 (commit fdb9d94), which is not a release run. These
items stay open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - state
   * - ``MU_SHIFT`` values other than the reset value
     - 0x57 at -10 dBFS leaves 4 of 8 captures unconverged, and 0x78 at
       -6 dBFS leaves 7 of 8
     - these model tests fail and stay in, because ``MU_SHIFT`` sets
       the shifts at -8 dBFS. The reset value converges all 12 captures
       from -10 to -6 dBFS (converged as defined in *Meiningen-TXHM
       specification*, section LMS fit).
   * - mutants that survive the top's testbench
     - 3 of 30 over all modules and 2 of 20 in control logic (90.0% and
       90.0% caught, against 85% and 70%), r31
     - a bench check added after the release catches one. The other five
       are argued, not proved, to change nothing at the ports (README,
       section Verification).
   * - drop of the top with partition loads
     - 0.94% at 170.0 mW, each partition at its own 14.23 mW (r31)
     - met. The comparison of the drop run's current with that of the
       SRAMs, the top's cells and the four partitions together
       (*Design review*, finding R18) is not recorded.

The figures on this page are those of run r31 (commit fdb9d94), which is not a release run.
