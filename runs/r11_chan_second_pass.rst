r11: partition at 58%, with RTL register names and shift hold
=============================================================

The partition was taken through the flow again with five changes, each
from a miss of r08:

* The outline is sized from the growth that r08 measured (8,672.6 um2
  synthesized to 9,056 um2 final, 1.044) instead of the planned 1.18, at
  58% and 3:2. The core is 102.384 x 153.900 um.
* The phase counter stays on the register tree. On the gates' own net in
  r08 it was clocked 117 ps before the other clk_core registers, which gave
  143 ps of skew. The gate enable path has time for the tree's insertion.
* The hold sessions and the ECO free scan_en and give it the shift
  constraints' input delay (0 ps at the mean register arrival). Before, the
  functional constraints held it at 0 with no input delay, so the 13 shift
  paths into SE pins that missed by up to 54.6 ps were never repaired.
* The test enables are freed for buffer_ports, which skips inputs under case
  analysis, so scan_en and scan_mode get input buffers.
* Synthesis maps the register arrays to flip-flops before its memory passes.
  Yosys had merged the constant-address ports of `acc_q`, `tap_ref_i`,
  `tag_kind` and `line` into wide words (memory_share, opt_mem_widen), so
  the flip-flops of `acc_q[1]` were named `acc_q[0][26]` to `acc_q[0][51]`
  and sign-off's RTL comparison paired 1,091 flip-flops by the wrong names.
  After the change, 2 flip-flops (the recoded `u_aligner.mode`) have no
  partner by name. Cell area rose by 0.6%. The platform flow's memory-size
  check now sees no memory, so a large array added later would become
  flip-flops without a warning.

Sign-off on the result (`signoff run signoff/txhm_chan.toml`, flow and RTL
at commit c8036b9)::

    PASS  rtl          6 of 7 items passed  (the stale pending row is the 7th)
    PASS  slack        hold shift SS +6.9 ps, func SS +5.6 ps
    OPEN  electrical   slew/func/SS: 4 pins over; worst u_correlator/place8288/A 0.3291 ns (at most 0.32)
                       port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[4], scan_in[6], scan_in[7]

The two new electrical misses follow from the denser layout. The slews were
repaired on global-route parasitics and rose past the limit once extracted,
and the ECO skipped because setup and hold were met. The four scan inputs had
no load when the ports were buffered, and in r08 hold buffers happened to
stand between them and their first flop. The flow now buffers every scan
input when it stitches the chains, repairs slew and capacitance with a 10%
margin at global route, and runs the ECO when any slew or capacitance limit
is broken. The partition is run again from global placement with these
(r12).

=============================== ==================== ====================
figure                          r08 (570d79a)        r11
=============================== ==================== ====================
core (um)                       108.864 x 163.620    102.384 x 153.900
utilization of the core         51.2%                58.2%
synthesized cells               71,456               71,902
setup func SS / TT / FF (ps)    +17.5 / +127.9 /     +7.2 / +133.8 /
                                +173.2               +173.3
hold func SS / TT / FF (ps)     +23.4 / +17.6 / +9.3 +5.6 / +9.8 / +9.5
hold shift SS (ps)              -54.6                +6.9
clk_core skew (check-clocks)    143.0                34.1
hold buffers at FF              1,134                2,124
power (mW), IR drop             14.54, 0.27%         14.67, 0.43%
RTL comparison                  271 differ           passes
=============================== ==================== ====================

The hold buffers almost doubled, most of them on the shift paths that were
untimed before; the count of each kind was not taken. The stage stamps of
the tree stage were rewritten twice by a scratch script after edits to the
tree script and the partition's closure settings that only concern the top
(new top-only options with empty defaults), so that the finished tree and
route were not run again. The first log of the tree stage was lost to a
second make that started the stage again and was stopped.

r12: the rerun from global placement
------------------------------------

With the scan inputs buffered and the 10% repair margin (commit e03c86a,
from global placement on), the partition routed with 0 router violations
and the ECO found nothing to repair at FF or SS, with no slew or capacitance
violation left. The whole sign-off run then failed only on its stale pending
row for electrical, which was removed; the run repeated on the same layout
is the partition's verdict (see the README).

=============================== ====================
figure                          r12
=============================== ====================
utilization of the core         58.2% (9,101.9 um2)
setup func SS / TT / FF (ps)    +11.9 / +133.8 / +174.5
hold func SS / TT / FF (ps)     +8.8 / +9.0 / +8.3
setup / hold shift SS (ps)      +3,163.8 / +10.7
clk_core skew, insertion (SS)   35.8 ps, 284.5 ps (check-clocks)
power, IR drop                  14.67 mW, 0.43%
router violations, DRC          0, 0
=============================== ====================
