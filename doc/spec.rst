Meiningen-TXHM specification
============================

Meiningen-TXHM is the transmit element health monitor of a 64T64R radio
unit. It watches the 64 transmit elements of the array one at a time. The
top steers the observation switch to an element, captures 512 reference and
observation samples, and hands the capture to one of four identical channel
partitions. The partition finds the delay between the two captures, fits a
linear gain and a third-order compression term, measures the spectral
regrowth of the residual and writes the results back. The top keeps the
current state and a 16-snapshot trend of every element, compares each
element with its four array neighbors and reports results and an alarm.

The ports and registers are in *Meiningen-TXHM interface*. This page gives
the function, the arithmetic, the clocks and resets, and the floorplan.

Array and partitions
--------------------

Element ``e`` (0 to 63) sits at row ``e / 8`` and column ``e % 8`` of the 8 by
8 array. Partition ``p`` (instance ``u_chan<p>``) serves elements ``16p`` to
``16p + 15``, which are rows ``2p`` and ``2p + 1``. Within a partition an
element is known by its index ``e % 16``.

Normal operation
----------------

You set the step shifts and the threshold if the reset values do not suit,
then set ``CTRL.RUN``. The scheduler then visits the elements in the order
0, 16, 32, 48, 1, 17, 33, 49, 2, ... 63, and starts again at 0. Element
``16 * (i % 4) + i / 4`` is visit ``i``. Elements whose bit in
``ELEM_MASK_LO`` or ``ELEM_MASK_HI`` is 0 are skipped.

For each element the scheduler waits until the capture pair of the
element's partition is free, that is, until the partition has dropped
``elem_busy`` for its previous element. It then requests the switch, the
capture runs, and the scheduler raises ``elem_start`` with the element's
index. The capture pair belongs to the capture writer until ``elem_start``
and to the partition until ``elem_busy`` falls. Only one capture runs at a
time. While partition ``p`` works on its element the top captures for the
other partitions.

When ``CTRL.RUN`` is cleared, the capture in progress and the elements in
the partitions finish, and no new capture starts.

Capture
~~~~~~~

1. The switch control drives ``sw_sel`` with the element and ``sw_strobe``
   high for one ``clk_smp`` cycle. ``sw_sel`` is 0 after reset.
2. The sample receiver ignores the beat in the strobe cycle and every
   beat until the first beat with
   ``smp_tvalid`` high, ``smp_tuser[6]`` high and ``smp_tuser[5:0]`` equal to
   the element. That beat is sample 0.
3. It takes the next 511 beats with ``smp_tvalid`` high as samples 1 to
   511. Gaps in ``smp_tvalid`` are allowed.
4. The capture fails, and the receiver takes no more beats, if

   * a taken beat after sample 0 has ``smp_tuser[5:0]`` different from the
     element or ``smp_tuser[6]`` low,
   * sample 511 has not been taken in the 4,096 ``clk_smp`` cycles that
     follow the ``sw_strobe`` cycle (the capture timeout), or
   * the capture FIFO is full when a beat is taken (this cannot happen
     with the specified clocks).

The capture FIFO holds 16 beats. The capture writer packs two beats into
one word of the reference SRAM and one word of the observation SRAM of the
partition, so sample ``n`` of a capture is in word ``n / 2``, at bits
``[31:0]`` for even ``n`` and ``[63:32]`` for odd ``n``.

A failed capture is flushed from the FIFO. The collector writes the
element's state word with the ``failed`` bit set and every other field 0
but the element number, ``CAP_FAILS`` counts one, and the element is marked
for the results port. The snapshot count, the trend and the flag do not
change, and the scheduler moves on to the next element.

Partition pipeline
------------------

The partition runs five phases for each element. Sample ``n`` of the
reference capture is ``x[n]`` and of the observation capture ``o[n]``, each a
complex value with signed 16-bit I and Q. ``a >> k`` is an arithmetic shift
to the right (rounding toward minus infinity). ``sat_b(v)`` clamps ``v`` to
the signed ``b``-bit range and ``usat_b(v)`` clamps to ``0`` to ``2^b - 1``.

Correlation
~~~~~~~~~~~

The correlator uses the top 8 bits of each component:
``r8 = x >> 8`` and ``o8 = o >> 8``. For each lag ``d`` from 0 to 63 it
forms the complex sum

::

    CI[d] = sum over n = d .. 511 of  o8I[n] * r8I[n-d] + o8Q[n] * r8Q[n-d]
    CQ[d] = sum over n = d .. 511 of  o8Q[n] * r8I[n-d] - o8I[n] * r8Q[n-d]
    mag[d] = (CI[d] >> 10)^2 + (CQ[d] >> 10)^2

The sums fit 26 bits and ``mag`` fits 30 bits, so nothing saturates. The
delay ``D`` is the lowest lag with the largest ``mag``, and ``peak`` is that
``mag``. With every ``mag`` at 0, ``D`` and ``peak`` are 0.

The aligner streams both captures, one sample pair a ``clk_core`` cycle,
through a 64-sample reference delay line, cleared at the start of each
pass. The correlator evaluates ``LAGS_PER_CYCLE`` lags a pass (package
``txhm_pkg``; 2, 4 or 8), so it makes ``64 / LAGS_PER_CYCLE`` passes over
the capture.

In the first pass the partition also sums the power of the reference bytes,

::

    P = sum over n = 0 .. 511 of  r8I[n]^2 + r8Q[n]^2

which fits 25 bits and sets the step shifts of the fit.

LMS fit
~~~~~~~

The fit models the observation as ``w1 x + w3 x |x|^2``. Its input pairs
are ``x[n]`` and ``y[n] = o[n + D]`` for ``n`` from 0 to ``M - 1``, with
``M = 512 - D``. Two epochs run back to back, so the fit sees ``2M`` samples,
numbered ``m`` from 0, one a ``clk_div2`` cycle.

The third-order basis of a sample is

::

    pw  = min((xI^2 + xQ^2) >> 15, 32767)
    zI  = (xI * pw) >> 15
    zQ  = (xQ * pw) >> 15

The coefficients live in four 26-bit signed accumulators ``A1I``, ``A1Q``,
``A3I``, ``A3Q``. Each coefficient is ``W = A >> 10``, a signed 16-bit value
with 13 fraction bits. At the start of the fit ``A1I = 2^23`` (``w1 = 1.0``)
and the others are 0. For sample ``m``:

::

    SI = W1I*xI - W1Q*xQ + W3I*zI - W3Q*zQ
    SQ = W1I*xQ + W1Q*xI + W3I*zQ + W3Q*zI
    eI = sat16(yI - sat16(SI >> 13))
    eQ = sat16(yQ - sat16(SQ >> 13))
    G1I = eI*xI + eQ*xQ        G1Q = eQ*xI - eI*xQ
    G3I = eI*zI + eQ*zQ        G3Q = eQ*zI - eI*zQ
    A1 = sat26(A1 + (G1 >> S1))
    A3 = sat26(A3 + (G3 >> S3))

The fit is a delayed LMS. Sample ``m`` is estimated with the accumulators
that hold the updates of samples 0 to ``m - 3``. Its estimate is formed in
one ``clk_div2`` cycle, its error and gradient in the next, and the
accumulate (shift, 26-bit add, saturate) in the third, so the
error-to-coefficient loop is 3 ``clk_div2`` cycles. Updates
are applied in sample order, and all ``2M`` are applied before the fit
ends. ``w1`` and ``w3`` in the record are the final ``W`` values.

The loop gain of the ``w1`` update grows with the mean of ``|x|^2`` and that
of the ``w3`` update with the mean of ``|z|^2``, which grows as the cube of
the reference power. The partition therefore moves the shifts of
``MU_SHIFT`` (taken from ``cfg_mu_shift`` at ``elem_start``) by the
reference power ``P`` of the capture (see Correlation). With bit ``k`` the
leading one of ``P``,

::

    L  = 8k + P[k-1:k-3]         (bits below bit 0 read as 0, L = 0 for P = 0)
    d  = L - 161
    S1 = min(max(MU_SHIFT[3:0] + (d >> 3), 0), 15)
    S3 = min(max(MU_SHIFT[7:4] + ((3d + 2) >> 3), 0), 15)

``L`` is ``log2 P`` in eighths, with the three bits below the leading one
taken as a linear fraction. An octave of ``P`` (3 dB) moves ``S1`` by one
and ``S3`` by three. ``d >> 3`` is the floor of ``d / 8``, and
``(3d + 2) >> 3`` is the floor of ``3d / 8 + 1/4``, which rounds ``3d / 8``
up only for a fraction of .75 or more (``d = 4`` gives 1 and ``d = 7``
gives 2). Both shifts equal those of ``MU_SHIFT`` for ``L`` of 161 and 162
(``log2 P`` from 20.17 to 20.46), which holds a -8 dBFS reference
(``log2 P`` from 20.30 to 20.40 over the model's -8 dBFS captures).
``MU_SHIFT`` therefore gives the shifts at -8 dBFS, and its reset value
keeps its meaning there.

The shifts are formed in a pipeline after the first correlation pass and
stay unchanged through the fit and the residual. With the reset value the
model converges every capture of its convergence tests at -10, -8 and -6
dBFS (``test_convergence_reset_mu_shift``, 12 of 12, against 7 of 12 with
the fixed shifts ``0x69``). A capture counts as converged when the delay
found is the delay that it was made with, ``w1`` and ``w3`` each lie less
than 0.01 from the coefficient that it was made with, taken as complex
values, and ``res_pwr`` is at most twice the noise floor. The noise floor is
the ``res_pwr`` of the same capture with those coefficients and no updates.

Residual and regrowth
~~~~~~~~~~~~~~~~~~~~~

With the final coefficients and no updates, the residual ``R[n]`` is the
error ``e`` of pair ``n`` for ``n`` from 0 to ``M - 1``, one pair a
``clk_div4`` cycle. The regrowth filter is the fixed high-pass FIR
``h = (-1, 2, -3, 4, -3, 2, -1)``, with ``R[j] = 0`` for ``j < 0``:

::

    F[n]    = sum over k = 0 .. 6 of h[k] * R[n-k]        (I and Q alike)
    Fs[n]   = F[n] >> 4
    res_pwr = usat32((sum over n = 0 .. M - 1 of RI[n]^2 + RQ[n]^2) >> 8)
    hp_pwr  = usat32((sum over n = 0 .. M - 1 of FsI[n]^2 + FsQ[n]^2) >> 8)
    gain    = usat16((W1I^2 + W1Q^2) >> 13)

Write-back
~~~~~~~~~~

The sequencer sends the record (see *Meiningen-TXHM interface*, Result
record) as four ``wb_`` words and drops ``elem_busy``.

Element time
~~~~~~~~~~~~

At ``LAGS_PER_CYCLE`` = 4 an element takes about 8,400 ``clk_core`` cycles
of correlation (16 passes of 512 pairs and their fill), 2,100 for the fit
and 2,100 for the residual, about 12,700 in all. At 8 it takes about
8,400. At 2 the correlation alone takes 32 passes of 512 cycles, 16,384,
over the 16,000 allowed. The register ``ELEM_CYCLES`` gives the measured
figure.

Top
---

Write-back collector
~~~~~~~~~~~~~~~~~~~~

The collector takes each partition's four words into a record buffer of
that partition. For a complete record of element ``e`` with count ``c`` it

1. writes the record to word ``e`` of the state SRAM,
2. writes the trend snapshot to word ``16 * (e % 16) + slot`` of trend bank
   ``e / 16``, with ``slot = c`` for ``c < 16`` and ``c - 16`` otherwise,
3. sets the count to ``c + 1``, or to 16 when ``c`` is 31, and
4. counts one in ``DONE`` and queues ``e`` for the neighbor test.

The collector never waits for the results port. ``ELEM_CYCLES`` holds the
most ``clk_core`` cycles from an ``elem_start`` to the taking of the
partition's ``wb_last``.

Snapshot count and trend
~~~~~~~~~~~~~~~~~~~~~~~~

The state SRAM and the trend banks are not cleared by any reset. The count
of each element (5 bits, in flip-flops) is cleared by ``rst_core_n`` and
says which snapshots are valid: with count ``c`` the valid slots are 0 to
``c - 1`` for ``c < 16``, and all 16 otherwise. The newest snapshot is in
slot ``(c - 1) % 16`` and the oldest valid one in slot 0 for ``c < 16`` and
``c - 16`` otherwise. No word that was never written is read into a
result or a flag.

Neighbor test
~~~~~~~~~~~~~

The neighbor test runs on ``clk_div4``. For each queued element ``e`` with
count ``c``, it reads the newest and the oldest valid snapshot of ``e`` from
its trend bank and forms the drift

::

    drift[e] = gain(newest) - gain(oldest)              (17 bits, signed)

which it keeps in flip-flops. A drift that has not been formed since
``rst_core_n`` is 0. The neighbors are ``e - 8`` (north), ``e + 8``
(south), ``e - 1`` (west) and ``e + 1`` (east), where they exist in the
array. A neighbor counts if its count is not 0. With ``k`` counting
neighbors and ``sum`` the sum of their drifts,

::

    flag[e] = (c >= 4) and (k >= 1) and |k * drift[e] - sum| > k * THRESHOLD

so an element is flagged when its drift departs from the mean drift of its
neighbors by more than the threshold, and never before its fourth snapshot.
The test then marks ``e`` for the results port. The queue is separate from
the results port's map, so every written element is tested whether or not
its result has been sent. ``res_alarm`` is the OR of the 64 flags. The flags
are cleared by ``rst_core_n``.

Results port
~~~~~~~~~~~~

The results port keeps a 64-bit updated map, which only the neighbor test
and failed captures mark. It picks the marked element with the lowest
number, reads its state word through the state SRAM arbiter, fills in the
``flag`` and ``count`` fields as they stand at that read and sends the four
beats from that copy. The mark is cleared in the cycle in which the read is
granted, and a mark set in the same cycle stays. An element is not picked
or read between its write-back and the mark of its neighbor test, because
its state word then already holds the new record while its mark and flag
still belong to the previous one. A skid buffer at the west edge registers
``res_ready`` and the outputs. A consumer that holds ``res_ready`` low loses
only results that are superseded, and ``DROPS`` counts them.

APB and memory access
~~~~~~~~~~~~~~~~~~~~~

The APB slave on ``pclk`` passes each access to the register file on
``clk_core`` with a request toggle and waits for the acknowledge toggle,
holding ``apb_pready`` low. The SRAMs are read through ``MEM_SEL`` and
``MEM_DATA0`` to ``7``.

Clocks
------

============ ============ ========== =========================================================
clock        frequency    period     source
============ ============ ========== =========================================================
``clk_core`` 1.125 GHz    888.9 ps   pin at the north-east corner
``clk_div2`` 562.5 MHz    1777.8 ps  clock gate on ``clk_core`` in each partition
``clk_div4`` 281.25 MHz   3555.6 ps  clock gate on ``clk_core`` in each partition and at the top
``clk_smp``  491.52 MHz   2034.5 ps  pin on the south edge, asynchronous
``pclk``     100 MHz      10 ns      pin on the west edge, asynchronous
``clk_scan`` 100 MHz      10 ns      the ``clk_core`` pin in shift mode
============ ============ ========== =========================================================

Dividers
~~~~~~~~

Each divider is a 2-bit phase counter ``ph`` on ``clk_core`` and two
integrated clock gates. The counter is 0 in the first cycle after its reset
ends and counts up by one every cycle. The gate of ``clk_div2`` is enabled
in cycles with ``ph`` odd and the gate of ``clk_div4`` in cycles with ``ph =
3``, so each divided edge is the ``clk_core`` edge that ends such a cycle.
The gates follow the counter in reset too. They are never forced open,
because every path inside a divided domain is timed at that domain's period.
The gates' test enable is ``scan_mode``.

The reset of every counter comes from the ``rst_core_n`` synchronizer
through exactly three ``clk_core`` flip-flops: at the top a three-stage
pipeline, and for a partition the top's output register, the partition's
port register and one internal stage. So all nine divided clocks leave
reset in the same phase. The rest of the logic is released later (see
Resets).

Crossings between ``clk_core`` and the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are synchronous and timed as single-cycle paths. Data from
``clk_core`` to a divided clock is loaded only in the cycle that starts a
divided period and held for the whole period. An event from ``clk_core`` to
a divided clock is a level or a sticky flag that the divided side clears
with an acknowledgment. Data from a divided clock to ``clk_core`` is taken
in the last ``clk_core`` cycle of the divided period (``ph`` odd for
``clk_div2``, ``ph = 3`` for ``clk_div4``).

Asynchronous crossings
~~~~~~~~~~~~~~~~~~~~~~

* Capture FIFO, ``clk_smp`` to ``clk_core``: Gray-coded 5-bit pointers, each
  through a two-stage synchronizer. Entries are held in flip-flops.
* Switch request, ``clk_core`` to ``clk_smp``: a request toggle with the
  element held stable, and an acknowledge toggle back with a held
  ``failed`` bit. The receiver toggles the acknowledge at least two
  ``clk_smp`` cycles after its last FIFO write, so the write pointer
  arrives first.
* APB bridge, ``pclk`` to ``clk_core`` and back: a request toggle with held
  address and data, and an acknowledge toggle with held read data and error.

Resets
------

Every reset is asserted asynchronously and released synchronously by a
two-stage synchronizer in each domain that uses it. Functional flip-flops
use synchronous reset. Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_apb_n``
is also synchronized into the domains of the crossings that it clears.
While either ``rst_core_n`` or ``rst_smp_n`` is asserted, both sides of the
capture FIFO, the sample receiver, the switch control, the capture writer
and both switch toggles are held in reset. While either ``rst_core_n`` or
``rst_apb_n`` is asserted, both sides of the APB bridge are held in reset.

The phase counters leave reset first, all in one ``clk_core`` cycle. Every
other flip-flop that ``rst_core_n`` resets, on ``clk_core`` or on a divided
clock, stays in reset for two more ``clk_div4`` edges. It is released on the
``clk_core`` edge that starts the third ``clk_div4`` period, 8 ``clk_core``
cycles after the counters. In this way the divided logic takes its
synchronous reset on edges of its own clock. A two-stage release register
at each level steps on its own divider's phase, so the top and the four
partitions leave reset in the same cycle, 13 ``clk_core`` cycles after
``rst_core_n`` rises. The release register is cleared from the synchronizer
at the top and from the port register in a partition, so the reset takes
effect without waiting for the dividers.

============== ============================ ===========================================================
reset          minimum length               what it alone does
============== ============================ ===========================================================
``rst_core_n`` 72 ``clk_core`` cycles       Resets all ``clk_core`` and divided-clock logic at both
               (64 ns), and at least five   levels: partitions, scheduler, writer, collector, neighbor
               ``clk_smp`` cycles and five  test, results port, register file, counts, flags. Holds the
               ``pclk`` cycles              capture path and the APB bridge in reset. An element in
                                            progress is lost. The SRAM contents stay but are unused
                                            until written again.
``rst_smp_n``  8 ``clk_smp`` cycles         Resets the sample receiver and switch control, and holds the
               (16.3 ns), and at least five capture FIFO, the capture writer and the switch toggles in
               ``clk_core`` cycles          reset. It aborts the capture in progress, and after the reset
                                            the scheduler repeats that capture from sample 0 whatever
                                            ``CTRL.RUN`` is, because it is the capture in progress. The
                                            repeat is skipped like any visit if the element's mask bit
                                            is cleared before it starts. A capture can be aborted until
                                            it is in the capture pair or flushed, which is when
                                            ``STATUS.capture_busy`` falls. A reset that meets that point
                                            either keeps the capture, so that its record or failure
                                            comes once (one ``CAP_FAILS`` count and one failed state
                                            word), or aborts it, so that it is captured again and
                                            nothing is reported, not even a failure raised in the cycle
                                            of the abort.
``rst_apb_n``  6 ``pclk`` cycles            Resets the APB slave and holds the APB bridge in reset. The
               (60 ns), and at least five   register file keeps its contents.
               ``clk_core`` cycles
============== ============================ ===========================================================

Each length covers the reset's own two synchronizer stages and, for
``rst_core_n``, the three pipeline stages in front of the dividers. It also
covers five cycles of every clock on the other side of a crossing that it
clears: that clock's two synchronizer stages and three more cycles. For
``rst_core_n`` at the specified clocks that is two synchronizer stages,
three pipeline stages and five ``pclk`` cycles (57 ``clk_core`` cycles), 62
``clk_core`` cycles in all, within the 72. The lengths in ns hold at the specified
clocks. With slower clocks, a reset must meet every cycle count in its row.
The 8 cycles of the release step follow the end of the reset, so they add
nothing to its minimum length.

No port accepts a transfer while the logic behind it is in reset:

* Sample input: beats are ignored while the receiver is in reset.
* Results: ``res_valid`` falls, and a result that was being sent is cut
  off, as *Meiningen-TXHM interface*, section Results, gives.
* APB: while ``rst_apb_n`` holds the slave, ``apb_pready`` is low. While only
  the core side is in reset, each access ends after one wait state with
  ``apb_pslverr`` high and has no effect.
* Partition: ``elem_start`` is ignored and ``wb_ready`` is low while the
  partition or the collector is in reset.

Modes
-----

In functional mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In shift
mode (``shift``) ``scan_mode`` is 1, every divider gate is open, and the
clock muxes in front of the ``clk_smp`` and ``pclk`` logic select
``clk_core``, which carries the 100 MHz test clock ``clk_scan``. Each
partition has 8 scan chains and the top 8 of its own, of at most 800
flip-flops each.

Floorplan
---------

The partition's outline is sized from its synthesized cell area, grown
for the scan flip-flops, taps, the clock tree and repair buffers, at 58%
utilization of the finished layout and a height of 1.5 times its width
(see Derived sizes). It has no macros.
Its pins are on its east edge: ``cap_`` ports across from the capture pair,
``clk_core`` at mid-height, ``wb_`` and ``elem_`` ports above and below. The
four instances stand in the corners of the top die: ``u_chan0`` north-west
(R0), ``u_chan1`` north-east (MY), ``u_chan2`` south-west (MX) and
``u_chan3`` south-east (R180), so the inner edge of each faces the die's
center column.

Each capture pair is stacked (2 x 42 um, 0.576 um apart) in the channel beside its
partition's inner edge, with its pins facing the partition across a
channel of at most 12 um. The center column holds the state SRAM, the four
trend banks and the top's logic. ``u_chan0`` and ``u_chan1`` stand back from
the north edge by a 12 um channel, which holds the ``clk_core`` input buffer
next to the north-east corner pin and carries the clock trunk to the center.
The horizontal channel between the north and south partitions is 12 um.
The west edge holds the results and APB pins on M4 and M6, with the result
skid buffer and the APB synchronizers at the mouth of the west channel.
Sample, switch and scan pins are on the south edge.

The top routes over the partitions on M7 only and over the SRAMs on M5 to
M7. The partitions route on M1 to M6.

Derived sizes
~~~~~~~~~~~~~

The partition's core is its synthesized cell area plus the area that the
scan swap adds (each ``DFFHQN`` becomes the wider ``SDFH``), grown by 1.030
for taps, tree and repair, at 58% and 1.5:1. The growth is that of the
partition build r23: 7,615.8 um2 after the scan swap became 7,840.5 um2 of
cells and taps on the routed layout. r23 itself was sized with release
1.0's growth of 1.013 and reached 58.8%.
The top die follows from the partition. The
floorplan scripts derive every other size from the partition's LEF, the
SRAMs' LEF and the top's synthesized netlist. *Meiningen-TXHM as built*,
which ``make doc-as-built`` generates from the layouts, gives the
floorplan, cells, macros, pins, power grid and clock trees of both levels.
Its present edition reads the layouts of r31.

============================== ===================================================
size                           derivation and figure
============================== ===================================================
partition core                 (7,340.2 + 275.6) um2 x 1.030 / 0.58 = 13,525 um2
                               at 1.5:1, the width on the 0.432 um grid and the
                               height in whole row pairs: 95.040 x 142.560 um
                               (r23 was 94.176 x 141.480 um at 1.013)
partition outline              core plus 1.296 um on each side and about 1.08 um at
                               the top and bottom: about 97.6 x 144.7 um
                               (about 14,130 um2, within the 16,400 um2 of the
                               limits; release 1.0: 104.976 x 156.072 um)
capture channel                11.88 um between a partition and its capture pair
capture pair                   2 x 42 um SRAMs with 0.576 um (12 M4 pitches)
                               between them
middle and north channels      11.88 um and 11.77 um
center column                  the trend pair (2 x 16.72 um) with 15 um of logic
                               and a 1.08 um halo on each side: 68.256 um
top die                        2 x (partition width + 11.88 + 16.72) + 68.256 wide
                               and 2 x partition height + 11.88 + 11.77 plus
                               margins high: 319.856 x 311.580 um on r23's
                               partition (99,661 um2, within the 113,200 um2 of
                               the limits; release 1.0: 336.272 x 336.420 um)
============================== ===================================================

Planned size
~~~~~~~~~~~~

The requirements estimated 26,000 cells a partition and 14,000 at the top.
Trial synthesis with ``LAGS_PER_CYCLE`` at 4 (2 misses the element time of
16,000 cycles) gives the planned size instead: about 73,000 cells a
partition and 35,000 at the top. In the partition (73,436 cells, r15) the
LMS fit takes 41,366, most of them in its 20 products of 16 by 16 bits, the
correlator 17,060, the regrowth filter and power accumulator 11,542 and the
step-shift pipeline 1,401. With the products Booth-encoded (r23) the placed
partition holds 65,293 cells, of which the fit takes 33,415, the correlator
16,266 and the regrowth filter 9,581. At the top (35,438 cells, r16) the neighbor test
takes 8,447 and the write-back collector 7,411, both on the 128-bit trend
snapshots and the wide state words, the capture FIFO 5,433, the register file
4,947 and the results port 3,140. No function was cut and none was padded to
move these counts.

Clock insertion
~~~~~~~~~~~~~~~

The insertion limit of 595 ps applies at SS with the 5% late derate and
after the pin's driving cell (about 25 ps), so the nominal tree is at most
(595 - 25) / 1.05 = 542 ps: 310 ps from the pin to a partition's clock pin
and 210 ps inside the partition. The divided clocks' leaves must lie within
100 ps of the ``clk_core`` leaves at every crossing register pair.

Power
~~~~~

The grid has M1 rails and M5 and M6 straps at each level, and M7 straps
over the top die that also feed the partitions. The static drop limit of 3%
a rail is shared as 1.0% for the partition and 2.0% for the top.
