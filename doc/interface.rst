Meiningen-TXHM interface
========================

This page gives everything that is seen at the ports and registers of
``txhm_top`` and of the channel partition ``txhm_chan``. The arithmetic
behind the result fields is in the specification (see *Meiningen-TXHM
specification*, sections Partition pipeline and Top). You can verify the
block from these two pages alone.

All buses are little-endian: bit 0 is the least significant bit. Signed
values are two's complement. A clock cycle of a port is a cycle of the
clock given in its table.

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ====== ================================================================
port           dir    description
============== ====== ================================================================
``clk_core``   in     1.125 GHz core clock; the scan test clock ``clk_scan`` in shift mode
``clk_smp``    in     491.52 MHz sample clock, asynchronous to ``clk_core``
``pclk``       in     100 MHz APB clock, asynchronous to ``clk_core``
``rst_core_n`` in     core reset, active low, asynchronous assertion
``rst_smp_n``  in     sample-side reset, active low, asynchronous assertion
``rst_apb_n``  in     APB reset, active low, asynchronous assertion
============== ====== ================================================================

Sample input (``clk_smp``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ====== ============================================================
port                  dir    description
===================== ====== ============================================================
``smp_tvalid``        in     a beat is present; there is no ``tready``
``smp_tdata[63:0]``   in     one reference and one observation sample (see below)
``smp_tuser[7:0]``    in     ``[5:0]`` element that the switch connects, ``[6]`` settled,
                             ``[7]`` ignored
===================== ====== ============================================================

A beat carries four signed 16-bit fields:

=========== ==========================
bits        field
=========== ==========================
``[15:0]``  reference sample, I
``[31:16]`` reference sample, Q
``[47:32]`` observation sample, I
``[63:48]`` observation sample, Q
=========== ==========================

Switch select (``clk_smp``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ====== ====================================================================
port            dir    description
=============== ====== ====================================================================
``sw_sel[5:0]`` out    element to connect; changes only in the cycle that ``sw_strobe`` is high
``sw_strobe``   out    high for exactly one ``clk_smp`` cycle for each new selection
=============== ====== ====================================================================

Results (``clk_core``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ================================================================
port                 dir    description
==================== ====== ================================================================
``res_valid``        out    ``res_data`` holds a beat
``res_data[63:0]``   out    result beat
``res_ready``        in     the consumer takes the beat; a beat moves in every cycle in which
                            ``res_valid`` and ``res_ready`` are both high
``res_alarm``        out    high while any element's flag is set
==================== ====== ================================================================

A result is four beats, sent back to back as far as ``res_ready`` allows and
never interleaved with another result. Beat ``k`` is bits ``[64k+63:64k]``
of the result record (see Result record). While ``res_valid`` is high and
``res_ready`` is low, ``res_valid`` and ``res_data`` hold.

APB (``pclk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ===================================
port                     dir    description
======================== ====== ===================================
``apb_psel``             in     APB3 select
``apb_penable``          in     APB3 enable
``apb_pwrite``           in     write when high
``apb_paddr[11:0]``      in     byte address; bits ``[1:0]`` are ignored
``apb_pwdata[31:0]``     in     write data
``apb_prdata[31:0]``     out    read data, valid in the cycle that ``apb_pready`` is high
``apb_pready``           out    ends the access phase
``apb_pslverr``          out    error response, valid with ``apb_pready``
======================== ====== ===================================

Every access has at least two wait states, because it crosses to
``clk_core`` and back. ``apb_pready`` and ``apb_pslverr`` are low outside the
access phase.

Scan (``clk_scan``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ==============================================================
port                 dir    description
==================== ====== ==============================================================
``scan_mode``        in     0 in functional mode; 1 opens every divider gate and selects
                            ``clk_core`` for ``clk_smp`` and ``pclk`` logic
``scan_en``          in     1 shifts the chains
``scan_in[39:0]``    in     chain inputs: ``[8p+7:8p]`` for partition ``p``, ``[39:32]`` top
``scan_out[39:0]``   out    chain outputs, same numbering
==================== ====== ==============================================================

The RTL drives ``scan_out`` low. The chains are stitched after synthesis, so
they exist only in the netlist. Hold ``scan_mode`` and ``scan_en`` low in
functional operation.

Port timing
~~~~~~~~~~~

Every input and output is timed against the mean arrival of its clock at the
block's own registers, not against the clock pin. The integrating chip must
therefore clock the logic that drives and receives these ports with the same
insertion delay as the block's registers, which it gets by balancing its own
tree to the block's clock pins with the latency below. The budget is the
part of the cycle that lies outside the block, and the minimum is 0.

.. list-table::
   :header-rows: 1

   * - ports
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
maximum delay of one ``clk_core`` period, and ``scan_in`` counts 355 ps from
the clock edge at the pin.

The mean arrival of ``clk_core`` at the top's registers is 497 ps after the
``clk_core`` pin at SS (run r07, after the clock tree). The chip's registers
that drive ``res_ready`` and receive ``res_valid``, ``res_data`` and
``res_alarm`` must be clocked within the chip's skew allowance of that
latency; clocked at the pin instead, the results outputs would lose about
500 ps of their 355 ps budget.

Partition ports (``txhm_chan``)
-------------------------------

Every port except ``clk_core`` and the scan ports is registered by a
``clk_core`` flip-flop next to the pin inside the partition. At the top,
every partition input is driven by a top flip-flop and every partition
output is taken by one, except the capture read data, which comes straight
from the SRAMs. Times below are in ``clk_core`` cycles at the partition's
pins.

======================= ====== ==================================================================
port                    dir    description
======================= ====== ==================================================================
``clk_core``            in     core clock
``rst_n``               in     synchronous reset from the top, active low
``scan_mode``           in     as at the top
``scan_en``             in     as at the top
``scan_in[7:0]``        in     chain inputs
``scan_out[7:0]``       out    chain outputs
``elem_start``          in     one-cycle pulse that starts an element; ignored while ``elem_busy`` is high
``elem_index[3:0]``     in     local element number (0 to 15), valid with ``elem_start``
``elem_busy``           out    high from the second cycle after ``elem_start`` until the cycle after
                               ``wb_last`` is offered
``cap_rd_en``           out    reads both capture SRAMs at ``cap_rd_addr``
``cap_rd_addr[7:0]``    out    word address in both capture SRAMs
``cap_ref_rdata[63:0]`` in     reference word; it is at the pins in the cycle after the cycle in which
                               ``cap_rd_en`` was high, and the port register takes it at the end of it
``cap_obs_rdata[63:0]`` in     observation word, same timing
``wb_valid``            out    ``wb_data`` holds a write-back word; every offered word is taken
``wb_last``             out    marks the fourth and last word of a record
``wb_data[63:0]``       out    write-back word (see Result record)
``wb_ready``            in     permit: the partition offers a word in cycle ``t`` only if
                               ``wb_ready`` was high in cycle ``t - 2``
``cfg_part_id[1:0]``    in     partition number, tied at the top
``cfg_mu_shift[7:0]``   in     LMS step shifts at -8 dBFS (register ``MU_SHIFT``); sampled at ``elem_start``
======================= ====== ==================================================================

A capture word holds two samples: bits ``[31:0]`` sample ``2a`` and bits
``[63:32]`` sample ``2a + 1`` of word ``a``, each with I in the low 16 bits
and Q in the high 16 bits.

The partition reads the capture SRAMs only while ``elem_busy`` is high. It
offers one record of four words for each element, the last with
``wb_last``, and drops ``elem_busy`` in the cycle after the last word.

The partition leaves reset 10 cycles after ``rst_n`` rises. If cycle 0 is
the first cycle with ``rst_n`` high at the pin, ``elem_start`` is ignored up
to cycle 9 and taken from cycle 10. The top releases its own logic in the
same cycle, so it never starts an element earlier.

Result record
-------------

A record is 256 bits. The partition sends it as four write-back words, the
top stores it as the element's word in the state SRAM, and the results port
sends it as four beats.

=============== ========== ===================================================================
word, bits      name       content
=============== ========== ===================================================================
0 ``[5:0]``     element    element number ``16p + index``
0 ``[6]``       flag       neighbor-test flag; 0 in write-back and state, filled in by the results port
0 ``[7]``       failed     1 if the capture failed; every other field but element, flag and count is then 0
0 ``[12:8]``    count      snapshot count; 0 in write-back and state, filled in by the results port
0 ``[21:16]``   delay      lag of the correlation peak, 0 to 63
0 ``[63:32]``   peak       squared magnitude of the correlation peak
1 ``[15:0]``    w1_i       linear coefficient, I (signed, 13 fraction bits)
1 ``[31:16]``   w1_q       linear coefficient, Q
1 ``[47:32]``   w3_i       third-order coefficient, I (signed, 13 fraction bits)
1 ``[63:48]``   w3_q       third-order coefficient, Q
2 ``[31:0]``    res_pwr    residual power
2 ``[63:32]``   hp_pwr     high-pass residual power (regrowth)
3 ``[15:0]``    gain       gain metric ``|w1|^2``
=============== ========== ===================================================================

All bits not listed are 0.

Trend snapshot
--------------

Each write-back also stores a 128-bit snapshot in the trend bank of the
element's partition, at address ``16 * index + slot``.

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

The register file is on ``clk_core`` and is reset by ``rst_core_n`` only.
Addresses are byte offsets. An access to an address that is not listed, or
a write to a read-only register, ends with ``apb_pslverr`` high, writes
nothing and reads 0. Reserved bits read 0.

========== ================ ====== ============== ==========================================================
offset     name             access reset          fields
========== ================ ====== ============== ==========================================================
``0x000``  ``ID``           RO     ``0x54480001`` block identifier and version
``0x004``  ``CTRL``         RW     ``0``          ``[0]`` RUN: the scheduler starts new captures while 1
``0x008``  ``ELEM_MASK_LO`` RW     all ones       bit ``e`` enables element ``e`` (0 to 31)
``0x00C``  ``ELEM_MASK_HI`` RW     all ones       bit ``e - 32`` enables element ``e`` (32 to 63)
``0x010``  ``MU_SHIFT``     RW     ``0x00000069`` ``[3:0]`` step shift of ``w1``, ``[7:4]`` step shift of ``w3``,
                                                  both for a reference at -8 dBFS
``0x014``  ``THRESHOLD``    RW     ``0x00000200`` ``[15:0]`` drift threshold of the neighbor test
``0x018``  ``STATUS``       RO     ``0``          ``[0]`` a capture is in progress, ``[4:1]`` partitions busy
                                                  (bit ``p + 1``), ``[5]`` ``res_alarm``
``0x01C``  ``DROPS``        RO     ``0``          results superseded before they were sent (saturates)
``0x020``  ``CAP_FAILS``    RO     ``0``          failed captures (saturates)
``0x024``  ``ELEM_CYCLES``  RW     ``0``          most ``clk_core`` cycles from ``elem_start`` to the
                                                  taking of ``wb_last``, over all elements; a write clears it
``0x028``  ``DONE``         RO     ``0``          records written back (saturates)
``0x02C``  ``FLAGS_LO``     RO     ``0``          flags of elements 0 to 31
``0x030``  ``FLAGS_HI``     RO     ``0``          flags of elements 32 to 63
``0x040``  ``MEM_SEL``      RW     ``0``          ``[7:0]`` word, ``[10:8]`` memory (0 state, 1 to 4 trend
                                                  bank 0 to 3, 5 to 7 none); a write starts a read of that word
``0x044``  ``MEM_DATA0``    RO     ``0``          bits ``[31:0]`` of the word read
...        ...              ...    ...            ...
``0x060``  ``MEM_DATA7``    RO     ``0``          bits ``[255:224]``; a trend word fills ``MEM_DATA0`` to ``3``
========== ================ ====== ============== ==========================================================

Counters saturate at all ones. A write to ``MEM_SEL`` completes only when the
word is in ``MEM_DATA0`` to ``7``; ``apb_pready`` stays low until then. The
eight registers are a copy of the whole word from one SRAM read and change
only at the next ``MEM_SEL`` write, so they always hold one record, even if
the word is written again while you read them. For the state memory only
``[5:0]`` of the word number is used. After a trend read
``MEM_DATA4`` to ``7`` read 0, and a read of memory 5 to 7 fills all eight
with 0. When ``CTRL.RUN`` is set again after a clear, the scheduler goes on
from the visit after the last one it started.

``MU_SHIFT`` gives the step shifts for a reference near -8 dBFS. The
partition moves them for each capture by the measured reference power, one
step of ``w1`` and three of ``w3`` for each 3 dB (see *Meiningen-TXHM
specification*, LMS fit), so you need not know the drive level of an
element. With the reset value the fit converges within its two epochs from
-10 to -6 dBFS. A larger value slows the fit at every level and a smaller
one speeds it up.

``DROPS``, ``CAP_FAILS``, ``DONE``, ``ELEM_CYCLES`` and the flags are reset by
``rst_core_n``. A reset of ``pclk`` alone (``rst_apb_n``) keeps every register.

Requests that meet
------------------

These cases have a fixed outcome. Where two requests are not listed, they
never meet on one resource.

* Memory ports. Each SRAM has one port. The state SRAM and the trend banks
  are served in the fixed order write-back collector, neighbor test,
  results port, APB. An APB read of a word that a write-back writes in the
  same cycle returns the written data. An APB read waits (``apb_pready`` low)
  while higher-priority users hold the port.
* Write-back. Records from several partitions are written in the order in
  which their last words arrive. Records whose last words arrive in the
  same cycle are written lowest partition first. ``wb_ready`` is low only
  while the collector still holds an earlier record of that partition.
  The state write of a failed capture that meets records in one cycle comes
  after them.
* Results. When an element's result is marked again before its earlier
  mark was sent, the earlier result is lost and ``DROPS`` counts one. The
  port sends the marked element with the lowest number first, starting
  after the current result. The port clears a mark when its read of the
  state word is granted, so a result that is written back and tested while
  the previous one is being sent or held by ``res_ready`` is sent after it.
  The port does not read an element between its write-back and the mark of
  its neighbor test.
* Neighbor test. Updated elements are tested in the order of their
  write-backs, lowest element first for write-backs in one cycle. A test
  reads the neighbors' counts and drift values as they stand when it
  starts.
* APB and the register file. Only one APB access is in flight. A write to
  ``ELEM_CYCLES`` in the cycle in which a new maximum arrives clears it.
