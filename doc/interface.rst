Meiningen-TXHM interface
========================

The top ``txhm_top`` takes the sample stream and drives the observation
switch on ``clk_smp``, sends results to a consumer on ``clk_core`` and
answers an APB3 host on ``pclk``. Its four channel partitions (``txhm_chan``,
instances ``u_chan0`` to ``u_chan3``) read their captures from the top's
capture pairs and write their records back to the top on ``clk_core``. This
page gives what is seen at the ports and registers of both levels, and the
outcome wherever two requests meet on one resource. The arithmetic behind
the result fields is in the specification (see *Meiningen-TXHM
specification*, sections Partition pipeline and Top). You can verify the
block from these two pages alone.

All buses are little-endian, so bit 0 is the least significant bit. Signed
values are two's complement. A cycle of a port is a cycle of the clock given
in its table, and cycle ``t + 1`` is the cycle after cycle ``t``. The edge
column gives the side of the die that holds the pin.

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 14 8 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - north, next to the north-east corner
     - 1.125 GHz core clock, and the scan test clock ``clk_scan`` (100 MHz) in shift mode
   * - ``clk_smp``
     - in
     - 1
     -
     -
     - south
     - 491.52 MHz sample clock, asynchronous to ``clk_core``
   * - ``pclk``
     - in
     - 1
     -
     -
     - west
     - 100 MHz APB clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - low asserts
     - south
     - core reset, asserted at once and released through the block's synchronizers
   * - ``rst_smp_n``
     - in
     - 1
     - asynchronous
     - low asserts
     - south
     - sample-side reset, asserted at once and released through the block's synchronizers
   * - ``rst_apb_n``
     - in
     - 1
     - asynchronous
     - low asserts
     - west
     - APB reset, asserted at once and released through the block's synchronizers

What each reset clears, its minimum length and the release sequence are in
*Meiningen-TXHM specification*, section Resets. The top and the partitions
leave ``rst_core_n`` in the same cycle, 13 ``clk_core`` cycles after it
rises.

Sample input and switch select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 14 8 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``smp_tvalid``
     - in
     - 1
     - ``clk_smp``
     - idle 0
     - south
     - a beat is present. There is no ``tready``, and beats outside a capture are ignored.
   * - ``smp_tdata``
     - in
     - 64
     - ``clk_smp``
     -
     - south
     - one reference and one observation sample (see below)
   * - ``smp_tuser``
     - in
     - 8
     - ``clk_smp``
     -
     - south
     - ``[5:0]`` element that the switch connects, ``[6]`` settled, ``[7]`` ignored
   * - ``sw_sel``
     - out
     - 6
     - ``clk_smp``
     - reset 0
     - south
     - element to connect
   * - ``sw_strobe``
     - out
     - 1
     - ``clk_smp``
     - reset 0
     - south
     - high for exactly one cycle at the start of each capture

A beat carries four signed 16-bit fields:

=========== ==========================
bits        field
=========== ==========================
``[15:0]``  reference sample, I
``[31:16]`` reference sample, Q
``[47:32]`` observation sample, I
``[63:48]`` observation sample, Q
=========== ==========================

The switch control (``u_switch``) raises ``sw_strobe`` once for each
capture, also when the element is the one before, and ``sw_sel`` changes
only in that cycle, except in reset. While ``rst_smp_n`` or ``rst_core_n``
holds the capture path, ``sw_sel`` is 0 and ``sw_strobe`` is low.

The sample receiver (``u_receiver``) registers the port and judges each beat
one cycle later. If the strobe is high in cycle ``s``, the beats at the pins
up to cycle ``s`` are ignored. From cycle ``s + 1`` on, the first beat with
``smp_tvalid`` and ``smp_tuser[6]`` high and ``smp_tuser[5:0]`` equal to
``sw_sel`` is sample 0, and the next 511 beats with ``smp_tvalid`` high are
samples 1 to 511. The capture fails on a taken beat with another element or
with ``smp_tuser[6]`` low, if sample 511 is not at the pins by cycle
``s + 4096``, or if the capture FIFO is full when a beat is taken (see
*Meiningen-TXHM specification*, section Capture).

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 14 8 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - west
     - ``res_data`` holds a beat
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - not reset, don't care while ``res_valid`` is low
     - west
     - result beat
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - any level
     - west
     - the consumer takes the beat. A beat moves in every cycle in which ``res_valid`` and
       ``res_ready`` are both high.
   * - ``res_alarm``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - west
     - OR of the 64 flags, one cycle after ``STATUS[5]``

A result is four beats, and beat ``k`` is bits ``[64k+63:64k]`` of the
result record (see Result record). With ``res_ready`` high the four beats
come in four consecutive cycles. Once ``res_valid`` rises for the first beat
it stays high until the fourth beat is taken, and while ``res_ready`` is low
``res_valid`` and ``res_data`` hold. Results are never interleaved. Every
results output comes from a flip-flop of the skid buffer
(``u_results_skid``), and ``res_ready`` goes to that buffer alone.
``res_valid`` and ``res_alarm`` fall at the second ``clk_core`` edge after
``rst_core_n`` falls, so a beat can still move at each of the first two
edges. A result that ``rst_core_n`` cuts off is not sent again.

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 14 8 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - idle 0
     - west
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - idle 0
     - west
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
     - west
     - write when high
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - west
     - byte address. Bits ``[1:0]`` are ignored and bits ``[11:2]`` are decoded in full.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - reset 0, then holds the last access's data
     - west
     - read data, valid in the cycle that ``apb_pready`` is high. It is 0 after a write or a refused access.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - reset 0
     - west
     - high for one cycle to end the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - reset 0
     - west
     - error response, valid with ``apb_pready``

The slave (``u_apb``) takes the address, direction and write data at the end
of the setup phase. ``apb_pready`` and ``apb_pslverr`` are low outside the
access phase. An access that reaches the register file has at least three
wait states, because its request and the acknowledge each pass a two-stage
synchronizer. With the specified clocks it has exactly three, because the
register file answers within nine ``clk_core`` cycles, including a
``MEM_SEL`` read that waits for an SRAM port. The exception is an access
that begins while the slave is still held by its reset synchronizer, in the
two ``pclk`` cycles after ``rst_apb_n`` rises. It waits for the release and
then ends correctly, with four wait states when its setup phase is the
first ``pclk`` cycle after the rise. While only the ``clk_core``
side is in reset, an access ends after one wait state with ``apb_pslverr``
high and has no effect. While ``rst_apb_n`` holds the slave, ``apb_pready``
is low.

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 14 8 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional mode
     - south
     - 1 opens every divider gate and selects ``clk_core`` for the ``clk_smp`` and ``pclk`` logic
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 0 in functional mode
     - south
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 40
     - ``clk_scan``
     - any level
     - south
     - chain inputs, ``[8p+7:8p]`` for partition ``p`` and ``[39:32]`` for the top
   * - ``scan_out``
     - out
     - 40
     - ``clk_scan``
     - 0 in the RTL
     - south
     - chain outputs, numbered as ``scan_in``

The chains are stitched after synthesis, so they exist only in the netlist.
The RTL drives ``scan_out`` low, and no RTL logic uses ``scan_in`` or
``scan_en``. Hold ``scan_mode`` and ``scan_en`` low in functional operation.

Partition ports
---------------

Every pin of ``txhm_chan`` is on its east edge. All ports but the scan
ports are on ``clk_core``. Cycle numbers below are at the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 10 14 6 44

   * - port
     - dir
     - width
     - clock
     - reset or idle
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - east
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - low asserts
     - east
     - reset from the top, taken by a flip-flop at the pin
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional mode
     - east
     - as at the top, to the divider gates' test enable
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 0 in functional mode
     - east
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - any level
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - 0 in the RTL
     - east
     - chain outputs
   * - ``elem_start``
     - in
     - 1
     - ``clk_core``
     - idle 0
     - east
     - one-cycle pulse that starts an element (see below)
   * - ``elem_index``
     - in
     - 4
     - ``clk_core``
     -
     - east
     - local element number (0 to 15), valid with ``elem_start``
   * - ``elem_busy``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - east
     - the partition works on an element (see below)
   * - ``cap_rd_en``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - east
     - reads both capture SRAMs at ``cap_rd_addr``
   * - ``cap_rd_addr``
     - out
     - 8
     - ``clk_core``
     - reset 0, and 0 while ``cap_rd_en`` is low
     - east
     - word address in both capture SRAMs
   * - ``cap_ref_rdata``
     - in
     - 64
     - ``clk_core``
     -
     - east
     - reference word. It is at the pins in cycle ``t + 1`` for a read in cycle ``t``, and the
       port register takes it at the end of that cycle.
   * - ``cap_obs_rdata``
     - in
     - 64
     - ``clk_core``
     -
     - east
     - observation word, same timing
   * - ``wb_valid``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - east
     - ``wb_data`` holds a write-back word. Every offered word is taken.
   * - ``wb_last``
     - out
     - 1
     - ``clk_core``
     - reset 0
     - east
     - marks the fourth and last word of a record
   * - ``wb_data``
     - out
     - 64
     - ``clk_core``
     - reset 0, and 0 while ``wb_valid`` is low
     - east
     - write-back word ``k`` is bits ``[64k+63:64k]`` of the record (see Result record)
   * - ``wb_ready``
     - in
     - 1
     - ``clk_core``
     - low in reset
     - east
     - permit. The partition offers a word in cycle ``t`` only if ``wb_ready`` was high in
       cycle ``t - 2``.
   * - ``cfg_part_id``
     - in
     - 2
     - ``clk_core``
     - static
     - east
     - partition number, tied to ``p`` at the top. It fills bits ``[5:4]`` of the record's element.
   * - ``cfg_mu_shift``
     - in
     - 8
     - ``clk_core``
     -
     - east
     - LMS step shifts at -8 dBFS (register ``MU_SHIFT``), taken with ``elem_start``

A capture word holds two samples. Word ``a`` holds sample ``2a`` in bits
``[31:0]`` and sample ``2a + 1`` in bits ``[63:32]``, each with I in the low
16 bits and Q in the high 16 bits.

``elem_start`` in cycle ``s`` is taken only if ``elem_busy`` is low in
cycles ``s`` and ``s + 1``, so a start in the cycle after a taken start is
ignored. ``elem_index`` and ``cfg_mu_shift`` are taken in cycle ``s``.
``elem_busy`` is high from cycle ``s + 2`` through the cycle in which
``wb_last`` is at the pins, and low from the next cycle. The partition reads
the capture SRAMs only while ``elem_busy`` is high, one address a cycle for
both SRAMs. It offers one record of four words for each element, word 0
first. Its words are at the pins only in cycles ``4k + 2``, where cycle 0 is
the first cycle with ``rst_n`` high at the pin, so they are at least four
cycles apart.

Inside the partition, every port but ``clk_core``, ``scan_mode``,
``scan_en`` and the chain ends is taken or driven by a ``clk_core``
flip-flop next to its pin. At the top, the boundary registers
``g_part[p].u_port`` drive ``rst_n``, ``elem_start``, ``elem_index``,
``wb_ready`` and ``cfg_mu_shift`` and take ``elem_busy``, ``wb_valid``,
``wb_last`` and ``wb_data``. ``cap_rd_en`` and ``cap_rd_addr`` pass through
the capture pair mux ``g_part[p].u_cap_mux`` to the SRAM pins with no
register, and the capture read data comes straight from the SRAM outputs.
The scan ports come straight from the top's ports.

``rst_n`` low for one cycle or longer resets the whole partition, and the
outputs are at their reset values from the third cycle after it falls. The
partition leaves reset 10 cycles after ``rst_n`` rises. If cycle 0 is the
first cycle with ``rst_n`` high at the pin, ``elem_start`` is ignored up to
cycle 9 and taken from cycle 10. The top releases its own logic in the same
cycle, so it never starts an element earlier.

Result record
-------------

A record is 256 bits. The partition sends it as four write-back words, the
top stores it as the element's word in the state SRAM, and the results port
sends it as four beats.

=============== ========== ===================================================================
word, bits      name       content
=============== ========== ===================================================================
0 ``[5:0]``     element    element number ``16p + index``
0 ``[6]``       flag       neighbor-test flag. It is 0 in write-back and state, and the results
                           port fills it in.
0 ``[7]``       failed     1 if the capture failed. Every other field but element, flag and
                           count is then 0.
0 ``[12:8]``    count      snapshot count. It is 0 in write-back and state, and the results port
                           fills it in.
0 ``[21:16]``   delay      lag of the correlation peak, 0 to 63
0 ``[63:32]``   peak       squared magnitude of the correlation peak (30 bits, so ``[63:62]`` are 0)
1 ``[15:0]``    w1_i       linear coefficient, I (signed, 13 fraction bits)
1 ``[31:16]``   w1_q       linear coefficient, Q
1 ``[47:32]``   w3_i       third-order coefficient, I (signed, 13 fraction bits)
1 ``[63:48]``   w3_q       third-order coefficient, Q
2 ``[31:0]``    res_pwr    residual power
2 ``[63:32]``   hp_pwr     high-pass residual power (regrowth)
3 ``[15:0]``    gain       gain metric ``|w1|^2``
=============== ========== ===================================================================

All bits not listed are 0. The results port takes flag and count as they
stand in the cycle in which its read of the state word is granted. For a
record, count is then the count after that record's write-back. A failed
capture leaves the count unchanged.

Trend snapshot
--------------

Each record also stores a 128-bit snapshot in the trend bank of the
element's partition, at address ``16 * index + slot``, with ``slot`` the
element's count before the record modulo 16. A failed capture stores none.

=============== ================================
bits            content
=============== ================================
``[63:0]``      record word 1 (``w1``, ``w3``)
``[79:64]``     ``gain``
``[111:80]``    ``hp_pwr``
``[127:112]``   ``res_pwr[31:16]``
=============== ================================

Registers
---------

The register file (``u_registers``) is on ``clk_core`` and is reset by
``rst_core_n`` only. A reset of ``pclk`` alone (``rst_apb_n``) keeps every
register. Addresses are byte offsets. An access to an address that is not
listed, or a write to a read-only register, ends with ``apb_pslverr`` high,
writes nothing and reads 0. Reserved bits read 0 and ignore writes. In the
access column, RW is read and write, RO is read only, and RC is read and
cleared by a write of any value.

.. list-table::
   :header-rows: 1
   :widths: 10 15 6 12 9 48

   * - offset
     - name
     - access
     - reset
     - bits
     - function
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x54480001``
     - ``[31:0]``
     - block identifier and version
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``0x00000000``
     - ``[0]``
     - RUN. While it is 1 the scheduler starts new captures. When it is cleared, the capture
       in progress and the partitions' elements finish. A capture that ``rst_smp_n`` aborted is
       the capture in progress until it is repeated or skipped (see *Meiningen-TXHM
       specification*, section Resets).
   * - ``0x008``
     - ``ELEM_MASK_LO``
     - RW
     - ``0xFFFFFFFF``
     - ``[31:0]``
     - bit ``e`` enables element ``e`` (0 to 31). The scheduler skips a disabled element.
   * - ``0x00C``
     - ``ELEM_MASK_HI``
     - RW
     - ``0xFFFFFFFF``
     - ``[31:0]``
     - bit ``e - 32`` enables element ``e`` (32 to 63)
   * - ``0x010``
     - ``MU_SHIFT``
     - RW
     - ``0x00000069``
     - ``[3:0]``
     - step shift of ``w1`` for a reference at -8 dBFS
   * -
     -
     -
     -
     - ``[7:4]``
     - step shift of ``w3`` for a reference at -8 dBFS
   * - ``0x014``
     - ``THRESHOLD``
     - RW
     - ``0x00000200``
     - ``[15:0]``
     - drift threshold of the neighbor test
   * - ``0x018``
     - ``STATUS``
     - RO
     - ``0x00000000``
     - ``[0]``
     - ``capture_busy``: from the switch request until the capture is in the capture pair or
       flushed. After ``rst_smp_n`` aborts a capture, it stays 1 until the repeat is in the
       capture pair or flushed, or is skipped.
   * -
     -
     -
     -
     - ``[4:1]``
     - ``chan_busy``: bit ``p + 1`` is ``elem_busy`` of partition ``p`` as registered at the top
   * -
     -
     -
     -
     - ``[5]``
     - ``alarm``: OR of the 64 flags
   * - ``0x01C``
     - ``DROPS``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - results superseded before they were sent
   * - ``0x020``
     - ``CAP_FAILS``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - failed captures
   * - ``0x024``
     - ``ELEM_CYCLES``
     - RC
     - ``0x00000000``
     - ``[31:0]``
     - largest element time since the last clear (see below)
   * - ``0x028``
     - ``DONE``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - records written back. Failed captures are not counted.
   * - ``0x02C``
     - ``FLAGS_LO``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - bit ``e`` is the flag of element ``e`` (0 to 31)
   * - ``0x030``
     - ``FLAGS_HI``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - bit ``e - 32`` is the flag of element ``e`` (32 to 63)
   * - ``0x040``
     - ``MEM_SEL``
     - RW
     - ``0x00000000``
     - ``[7:0]``
     - word
   * -
     -
     -
     -
     - ``[10:8]``
     - memory: 0 state SRAM, 1 to 4 trend bank 0 to 3, 5 to 7 none. A write starts a copy (see below).
   * - ``0x044`` + 4k
     - ``MEM_DATA0`` to ``MEM_DATA7``
     - RO
     - ``0x00000000``
     - ``[31:0]``
     - ``MEM_DATAk`` holds bits ``[32k+31:32k]`` of the word last copied (k from 0 to 7)

``DROPS``, ``CAP_FAILS``, ``DONE`` and ``ELEM_CYCLES`` saturate at all ones.
``DROPS`` can count two in one cycle. ``DONE`` counts a record two cycles
after the collector writes it. ``ELEM_CYCLES`` keeps the largest element
time over all partitions, where the time of an element is the number of
cycles from the cycle in which ``elem_start`` is at the partition's pins
through the cycle in which ``wb_last`` is, both counted. When ``CTRL.RUN``
is set again after a clear, the scheduler goes on from the visit after the
last one it started.

A write to ``MEM_SEL`` with memory 0 to 4 copies one word into ``MEM_DATA0``
to ``7``, and ``apb_pready`` stays low until the copy is in place. For the
state memory only ``[5:0]`` of the word number is used. A trend word fills
``MEM_DATA0`` to ``3``, and ``MEM_DATA4`` to ``7`` then read 0. A write with
memory 5 to 7 fills all eight with 0. ``MEM_SEL`` reads back bits ``[10:0]``
as written. The eight registers change only at the next ``MEM_SEL`` write
or at ``rst_core_n``, so they always hold one word from one SRAM read, even
if the word is written again while you read them. A state word read this way
has flag and count at 0. Note that a ``MEM_SEL`` write cut by ``rst_apb_n``
can leave ``MEM_SEL`` written and the copy unchanged.

``MU_SHIFT`` gives the step shifts for a reference near -8 dBFS. The
partition moves them for each capture by the measured reference power, one
step of ``w1`` and three of ``w3`` for each 3 dB (see *Meiningen-TXHM
specification*, LMS fit), so you need not know the drive level of an
element. A larger value slows the fit at every level and a smaller one
speeds it up.

Requests that meet
------------------

Each shared resource below has a fixed rule. A request that loses is held
until it is served, and nothing is lost unless this section says so. Where
two requests are not listed, they never meet on one resource.

State SRAM
~~~~~~~~~~

The state SRAM ``u_state`` has one port, and ``u_state_arbiter``
(``txhm_memory_arbiter``) grants it to one user a cycle in the fixed order:

1. the collector's record or failure write (``u_collector``),
2. the results port's read (``u_results``),
3. the register file's ``MEM_SEL`` read (``u_registers``).

The collector writes at most one word every three cycles, so the results
port waits at most one cycle and a ``MEM_SEL`` read at most two. A read is
never granted in a write cycle. A read granted after the write of its word
returns the new word, and one granted before returns the old. Each reader
takes the data in the cycle after its own grant, so no reader sees another's
word.

Trend banks
~~~~~~~~~~~

Each trend bank ``u_trend0`` to ``u_trend3`` has its own arbiter
``g_trend[b].u_trend_arbiter`` with the fixed order:

1. the collector's snapshot write,
2. the neighbor test's gain read (``u_neighbor_port``),
3. the register file's ``MEM_SEL`` read.

The collector writes one bank for each record, at most once in three cycles.
The neighbor test's read therefore waits at most one cycle and is still
returned within the same ``clk_div4`` period, so a collision changes neither
the test's timing nor its result. A ``MEM_SEL`` read waits at most two
cycles. Reads return the old or the new word as at the state SRAM.

Capture pairs
~~~~~~~~~~~~~

The capture pair of partition ``p`` (``u_cap_ref<p>`` and ``u_cap_obs<p>``)
has two users, the capture writer ``u_writer`` and the partition, and they
never meet. The mux ``g_part[p].u_cap_mux`` gives the pair to one of them
by the owner bit ``chan_owner[p]`` of ``u_scheduler``:

* The scheduler arms the writer only for a partition that does not own its
  pair, and only one capture runs at a time.
* The last write of a capture is at the latest in the cycle before the
  scheduler raises ``elem_start``, and the owner bit is set in the cycle
  after ``elem_start``.
* The owner bit is cleared when the top's copy of ``elem_busy`` is low. The
  scheduler looks at it from the fourth cycle after ``elem_start`` on, when
  the partition's busy has reached the top. The pair goes back to the writer
  two cycles after ``elem_busy`` falls at the partition's pins.

While the partition owns the pair a write from the writer is suppressed, and
while it does not, the partition's reads do not reach the SRAMs and return
no defined data. Inside the partition the aligner is the only reader.

Write-back collector
~~~~~~~~~~~~~~~~~~~~

The collector ``u_collector`` has five sources: the record buffer of each
partition, complete when its ``wb_last`` is taken, and the failed capture
that ``u_scheduler`` holds on ``fail_valid`` until ``fail_taken``. Its
pending map marks each waiting source with the sources that arrived before
it. The collector writes the oldest first, and sources that arrive in one
cycle in partition order with the failed capture last.

A write takes three cycles (pick, count lookup, write). A record arrives in
the cycle after its ``wb_last`` is at the partition's pins, and a failed
capture in the cycle in which ``fail_valid`` rises. A source that arrives in
cycle ``a`` is written in cycle ``a + 3`` at the earliest, and each source
ahead of it adds up to three cycles. The state word and the snapshot of a
record are written in the same cycle, the count advances at its end, and
the element is queued for the neighbor test in that cycle. The collector's
``wb_ready`` for the partition is low from the cycle in which the last word
arrives through the cycle in which the record is written (one cycle later at
the partition's pins), so a partition never sends a word into a full
buffer. The collector never waits for the results port.

Results port
~~~~~~~~~~~~

The results port ``u_results`` keeps two 64-bit maps. The updated map marks
the elements with a result to send. It is set by the neighbor test's mark
after each record's test and by the state write of a failed capture, and a
mark is cleared in the cycle in which the port's read of the state word is
granted. The testing map holds an element from its record write to its
test's mark.

* The port picks the lowest-numbered element that is marked and not
  testing, when it is idle, so a mark set during a result waits for the
  next pick. It never interleaves results.
* A mark set in the cycle of the clearing grant stays, and the element is
  sent again later.
* A mark on an element whose earlier mark has not been cleared supersedes
  the earlier result, which is lost, and ``DROPS`` counts one. Of a failure
  mark and a test mark for one element in one cycle, the failure mark is
  taken as the earlier.
* An element is not picked or read while testing, because its state word is
  already the new record while its mark and flag still belong to the old
  one. If its record is written while the port waits to read it, the port
  gives up that read and picks again.
* A failed capture of an element that is testing is marked at once but held
  back with the element. The test's mark then supersedes it (``DROPS`` counts
  one), and the port sends the state word as it stands, which is the failed
  one.

Bench run ``test=stall`` holds ``res_ready`` low while a whole sweep is
written back and compares ``DROPS`` with the model's plan. Bench run
``test=overlap`` holds a result over one and two write-backs and then
releases the consumer at twelve offsets around a write-back of the same
element, and checks that ``DONE`` equals the results sent plus ``DROPS``.

Neighbor test queue
~~~~~~~~~~~~~~~~~~~

The neighbor test takes its elements from a queue of four entries in
``u_neighbor_port``, which every record write fills, so it tests elements in
the order in which the collector writes them. The queue is separate from the
updated map, so every record is tested whether or not its result has been
sent. The assertion ``queue_room_check`` fires if a record write finds the
queue full. The element's count and its neighbors' counts are looked up when
it reaches the head of the queue and refreshed each ``clk_div4`` period until
the test takes it. The neighbors' drifts are the test's own flip-flops,
which only the test writes, one element at a time. Bench run
``test=pending`` compares the flags after four sweeps of column 1 with
``res_ready`` always high and with a slow consumer.

APB against write-back
~~~~~~~~~~~~~~~~~~~~~~

Only one APB access is in flight. A ``MEM_SEL`` read meets write-backs at
the SRAM arbiters as above, and the copy in ``MEM_DATA0`` to ``7`` is the
word as it stood at the one granted read. A write-back after the grant
leaves the copy unchanged. Bench runs ``test=memory`` and ``test=overlap``
read state and trend words through ``MEM_SEL`` and compare each with one
record, and ``test=overlap`` lets a write-back of the same element land
between the reads of the data registers.

A configuration write takes effect as follows:

* ``CTRL.RUN`` at the scheduler's next check of a visit. A visit that waits
  for its partition does not start once ``RUN`` is cleared.
* ``ELEM_MASK_LO`` and ``ELEM_MASK_HI`` at the next visit checked. A visit
  that waits for its partition is skipped if its bit is cleared meanwhile.
* ``MU_SHIFT`` at the next ``elem_start``. An element in progress keeps its
  shifts.
* ``THRESHOLD`` at the start of the next neighbor test.

A write to ``ELEM_CYCLES`` in the cycle in which a new maximum arrives
clears it, and that maximum is lost.

Port timing
-----------

Every input and output is timed against the mean arrival of its clock at the
block's own registers, not against the clock pin. The integrating chip must
therefore clock the logic that drives and receives these ports with the same
insertion delay as the block's registers, which it gets by balancing its own
tree to the block's clock pins with the latency below. The budget is the
part of the cycle that lies outside the block, and the minimum is 0.

.. list-table::
   :header-rows: 1

   * - top ports
     - clock
     - input
     - output
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_alarm``
     - ``clk_core``
     - 355 ps
     - 355 ps
   * - ``smp_tvalid``, ``smp_tdata``, ``smp_tuser``
     - ``clk_smp``
     - 915 ps
     -
   * - ``sw_sel``, ``sw_strobe``
     - ``clk_smp``
     -
     - 815 ps
   * - APB
     - ``pclk``
     - 5 ns
     - 5 ns

In functional mode ``scan_in`` and ``scan_out`` are bounded only by a
maximum delay of one ``clk_core`` period (888.9 ps), and ``scan_in`` counts
355 ps from the clock edge at the pin. Each reset pin is bounded by the same
888.9 ps to its synchronizers, and its removal is not checked, because the
release is synchronized. In shift mode the scan ports (``scan_mode`` and
``scan_en`` included) and every data port of the top have a budget of 4 ns
against the mean arrival of ``clk_scan``, and the resets keep their bound.

The mean arrival of ``clk_core`` that the budgets count from is 468.9 ps
after the ``clk_core`` pin at SS, 366.0 ps at TT and 307.1 ps at FF,
on the final layout of the release run r21 (earlier trees gave 497 ps in
run r07 and 476.6 ps in run r13, with placement parasitics). The chip's
registers that drive ``res_ready`` and receive ``res_valid``, ``res_data``
and ``res_alarm`` must be clocked within the chip's skew allowance of that
latency. Clocked at the pin instead, the results outputs would lose
468.9 ps of their 355 ps budget at SS.

The partition's ports are timed on ``clk_core`` against the mean arrival at
the partition's registers. Each budget includes 100 ps for clock skew
between the levels, and the top owns hold across the boundary.

.. list-table::
   :header-rows: 1

   * - partition ports
     - input
     - output
   * - ``rst_n``, ``elem_start``, ``elem_index``, ``wb_ready``, ``cfg_part_id``, ``cfg_mu_shift``
     - 500 ps
     -
   * - ``elem_busy``, ``wb_valid``, ``wb_last``, ``wb_data``
     -
     - 470 ps
   * - ``cap_ref_rdata``, ``cap_obs_rdata``
     - 580 ps
     -
   * - ``cap_rd_en``, ``cap_rd_addr``
     -
     - 520 ps
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 470 ps

So a top signal must reach a partition pin 500 ps after the clock (580 ps
for the capture read data), and a partition output has 470 ps from its pin
to the top's register (520 ps to the capture SRAM). In shift mode the scan
ports (``scan_mode`` and ``scan_en`` included) and every other partition
port but ``clk_core`` have a budget of 5 ns against the mean arrival of
``clk_scan``.
