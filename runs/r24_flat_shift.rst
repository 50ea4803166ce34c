r24: the scan clock's skew over the hierarchy
=============================================

``make check-flat`` in ``shift`` failed on release 1.0's layouts (r21):

::

    sta_flat: top      clk_scan            4839     469.0     512.3     581.8
    sta_flat: u_chan3  clk_scan            2715     526.5     535.9     587.4
    sta_flat: FAIL clk_scan skew over the hierarchy 118.4 ps, over 100 ps

Diagnosis
---------

A listing of the latest clock pins showed that the 12 latest sinks were
scan lockup latches (``DLLx1``), led by ``u_chan3/scan_lockup_1_0`` at
587.4 ps, and that the latest flip-flop was ``u_chan3/u_ports/ref_word[52]``
at 562.4 ps. The check timed each register at its launching edge, which
for a lockup latch is the falling edge that opens it. At SS the tree brings
the falling edge about 36 ps after the rising one at every sink (at
``g_part[0].u_port/wb_data[6]`` rise 469.0 ps, fall 504.8 ps after the
falling source edge), so the figure mixed duty-cycle distortion into the
skew.

The same listing showed a fault of the check itself. The partition counts
were 2,715 in ``shift`` against 3,777 registers in ``func``, and the top's
4,839 against 6,163: in ``shift`` every register behind a clock gate had
been left out. ``scan_mode`` holds the gates' test enables at 1, and
OpenSTA passes no rising edge through a gate whose enable is held at 1, so
those registers had no clock arrival and the check skipped them without a
word. A copy of ``clk_scan`` defined on the gate outputs did not help,
because its source latency is traced through the gate too: the registers
came out at 104.2 ps.

Fix
---

- The clock and flat checks time a latch at its closing edge, which is the
  edge its hold is checked at and the edge the flip-flops are timed at.
  The flat check prints the latches' opening edge beside it.
- In ``shift`` the flat check holds ``scan_mode`` at 1 at the four clock
  mux select pins only and leaves the gates' test enables free, so the
  gates pass the test clock as they pass ``clk_core`` in ``func``.
- A register without exactly one clock arrival now fails the check.
- ``make check-flat-bad`` gains a ``shift`` case that slows the
  ``clk_div2`` tree of ``u_chan2`` behind its gate three times. It must fail
  on that partition's insertion and on the skew over the hierarchy; the
  check before the fix would have passed it.

Result
------

On r21's layouts at SS (``make check-flat``, scripts of this change):

=================================== ============ ============
figure                              before       after
=================================== ============ ============
``shift`` registers timed           15,699       21,271
``shift`` setup endpoints           48,464       65,198
``shift`` worst setup, hold (ps)    +545.5 +25.7 +545.5 +25.7
``shift`` skew over the hierarchy   118.4 ps     95.6 ps
``func`` skew over the hierarchy    93.4 ps      93.4 ps
``func`` clk_div2 insertion, most   587.6 ps     564.6 ps
lockup latches timed at             opening,     closing,
                                    587.4 ps     554.4 ps
=================================== ============ ============

The latest ``shift`` sink is now ``u_chan3``'s ``clk_div2`` tree at
564.6 ps, 2.2 ps after that partition's ``clk_core`` flip-flops, so the
divided-clock registers already meet the ``clk_core`` arrival and no change
of the tree was needed. The 95.6 ps leave little room, and they rest on
the top's balance of the partition pins (partition means from -22.7 to
+32.0 ps of the top's).

Not checked here: FF in ``shift`` and the planted faults are in the make
run of this record's commit (see runs.csv).
