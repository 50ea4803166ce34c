# Meiningen-TXHM

Meiningen-TXHM is the transmit element health monitor of a 64T64R radio
unit, in ASAP7 at 1.125 GHz. It steers the observation switch to one of the
64 transmit elements at a time, captures 512 reference and observation
samples, and hands the capture to one of four identical channel partitions
(`txhm_chan`, instances `u_chan0` to `u_chan3`). A partition finds the delay
between the captures, fits a linear gain and a third-order compression term
with a delayed LMS, and measures the spectral regrowth of the residual. The
top (`txhm_top`) keeps the current state and a 16-snapshot trend of every
element in 13 SRAMs, flags elements whose trend departs from their array
neighbors, and reports results over a 64-bit valid/ready port and an APB3
register interface.

![Partition after routing](doc/layout_chan.png)

![Top after routing](doc/layout_top.png)

Release 1.0 is commit 395fe68, and the design is **signed off** at both
levels. Its release run r21 started as one `make signoff` from a clean
checkout of that commit with an empty build folder, but the end of a
session interrupted it during the top's ECO, and it was resumed in the same
clone from its stamps (`runs/r21_release.rst`). It is therefore not an
uninterrupted clean rebuild. Its `signoff run` ends SIGNOFF PASS at the
partition (27 checks) and at the top (30 checks), in `func` and `shift` at
every corner, `signoff run --release` ends SIGNOFF PASS at both levels, and
all 28 steps of the run passed, the project's own checks and their planted
faults included.

Since release 1.0 the partition is synthesized with Booth-encoded products
and full-adder compressor trees (r22) on an outline derived from its area,
three reset faults of the RTL are mended with bench tests that fail without
the mends (see RTL freeze), and the delivered `shift` constraints hold
`scan_mode` only at the top's clock-mux selects, so that the registers
behind the clock gates are timed. The current build is r30
(`runs/r30_reset_mends.rst`): one `make signoff` from a clean clone of
commit 921218c rebuilt both levels, and the top's last ECO stage (commit
c3588b9) ran on its routed top. The partition's `signoff run --record`
ends SIGNOFF PASS with the current benches, and so does the top's (29
checks, `func` and `shift` at every corner). Of the project's own checks
on r30, `make check-flat` fails in `shift` by 1.0 ps of scan clock skew
over the hierarchy, which is listed as open. It is not a
release: `signoff run --release` has not run on r30, and the hand-off
views and the integration notes' figures are release 1.0's. Open items are
listed in `signoff/pending`: the two model tests of `MU_SHIFT` values that
the interface no longer gives, which fail and stay in, and the area,
power and rebuild-time figures that release 1.1 asked for. Six mutants
survived the top's testbench of release 1.0, and a check added since
catches one of them (see Verification).

## Builds since release 1.0

The partition's figures in the builds since release 1.0 (r21), each from
the sign-off command unless an own check is named. r23 is the first build
on the new netlist, r29 a trial of the clean rebuild
(`runs/r29_rebuild_trial.rst`), and r30 the current build, on the RTL with
the reset mends.

| figure | release 1.0 (r21) | r23 | r29 | r30 | target of release 1.1 |
|---|---|---|---|---|---|
| cells, synthesized and routed | 73,436 | 63,323 and 65,047 | 63,323 and 65,209 | 63,403 and 65,060 | |
| standard-cell area routed | 9,231.9 um2 | 7,786.9 um2 (-15.7%) | 7,804.7 um2 (-15.5%) | 7,799.8 um2 (-15.5%) | 7,385 um2 or less (-20%), **missed** |
| die | 104.976 x 156.072 um | 96.768 x 143.640 um | 97.632 x 144.744 um | 97.632 x 144.744 um | within 16,400 um2 |
| utilization | 59.0% | 58.8% | 58.0% | 58.0% | 58% |
| setup at SS, TT, FF | +18.4, +127.6, +169.7 ps | +37.9, +132.6, +174.2 ps | +36.6, +143.3, +179.6 ps | +43.4, +136.6, +174.6 ps | met |
| hold at SS, TT, FF | +19.0, +15.4, +7.1 ps | +14.5, +9.5, +4.2 ps | +16.2, +11.2, +5.3 ps | +29.6, +15.6, +4.5 ps | met |
| `shift` hold at SS, FF | +19.3, +7.1 ps | +20.2, +6.9 ps | +21.1, +5.5 ps | +29.6, +4.5 ps | met |
| SLVT share routed (own report) | 26.3% | 14.1% | 13.9% | 14.2% | 28% at most |
| workload power at TT | 15.12 mW | 14.17 mW (-6.3%) | 14.11 mW (-6.7%) | 14.23 mW (-5.9%) | 13.61 mW or less (-10%), **missed** |
| IR drop | 0.58% | 0.33% | 0.27% | 0.33% | 1.0% |
| clock insertion and skew (own check, SS) | 285.1, 36.0 ps | 264.7, 34.3 ps | 262.3, 38.7 ps | 272.3, 24.4 ps | 595, 80 ps |
| detailed route, and ECO route | 53 min, none | 73 min, none | 73 min, 75 min | 41 min at 11 threads, none | |

r23's and r29's `signoff run` failed only `record`, whose figures were
release 1.0's. r30's is recorded in `runs/signoff.csv`.

The top of r30 was built on r30's partition: die 321.584 x 313.740 um,
37,989 cells, 5,308.4 um2. Its sign-off gives setup +30.8, +169.2 and
+244.3 ps at SS, TT and FF, hold +27.9, +13.4 and +3.8 ps in `func` and
+1.2 ps in `shift` at FF, 170.1 mW at TT for the chip against release
1.0's 173.8, and 0.93% of IR drop. The top's bench caught 90.0% of the
mutants over all modules and 90.0% in control logic. Its last ECO stage
swaps the clock muxes' test-input chains to SLVT while `shift` hold at FF
fails, which mended 34 `smp_tdata` inputs at -11.0 ps. `make check-flat`
passes in `func` at SS and FF (93.6 ps of skew over the hierarchy, setup
+8.4 ps, hold +3.5 ps at FF) and fails in `shift` at SS with 101.0 ps
against 100.

## Targets and results

The table gives release 1.0's figures (r21); the current build's are in the
section above and in `runs/r30_reset_mends.rst`.

Each figure names the run (see `runs/runs.csv`) and the commit it came from.

| target (specification) | partition `txhm_chan` | top `txhm_top` | run, commit |
|---|---|---|---|
| clk_core 1.125 GHz, setup at SS, TT and FF after routing | met: +18.4 ps at SS, +127.6 at TT, +169.7 at FF (sign-off, extracted) | met: +32.1 ps at SS, +194.8 at TT, +255.2 at FF (sign-off, partition views); +18.4 ps flat over both levels (`make check-flat`) | r15 at e8bec85, r21 at 395fe68; r21 |
| hold, `func` | met: +19.0, +15.4, +7.1 ps | met: +25.7 ps at SS, +15.2 at TT, +6.1 at FF (sign-off); +6.1 ps flat at FF | r15, r21; r21 |
| `shift` mode | met: setup +3.30 ns, hold +19.3 ps at SS, +7.1 at FF | met: setup +545.5 ps, hold +25.7 ps at SS, +15.2 at TT, +6.1 at FF (sign-off); flat: setup +545.5 ps, hold +25.7 at SS, +6.1 at FF; scan clock skew over the hierarchy 95.6 ps at SS against 100 (flat, on release 1.0's layouts) | r15, r21; r21, skew r24 (flat check of commit 5145150 and later) |
| element time at most 16,000 clk_core cycles | 12,404 (partition bench) | 12,407 (top bench) | r21; r21 |
| planned size (specification, Planned size): about 73,000 a partition and 35,000 at the top; the requirements estimated 26,000 and 14,000 | 73,436 synthesized | 35,421 synthesized, 38,215 placed | r21; r21 |
| SLVT at most 28% of cells | 26.3% routed | 14.1% routed; 24.9% over the four partitions and the top | r21; r21 |
| partition utilization 58% of the finished layout, aspect 3:2 | **59.0%** of the frozen 102.4 x 153.9 um core (1.50) | | r15 |
| insertion delay from the pin, 595 ps (clk_core) and 715 ps (divided) at SS | 285.1 / 287.3 / 279.4 ps | 549.3 ps clk_core (partition registers included), 511.1 ps clk_div4; flat, the partitions' registers from the top's pin: clk_core 562.4 ps, clk_div2 587.6, clk_div4 583.5 at most | r15, r21; r21 |
| skew 80 ps within a partition domain | 36.0 ps clk_core, 34.9 clk_div2, 23.6 clk_div4 | | r15 |
| skew 100 ps across the hierarchy | | 96.9 ps (own check); partition means within 30.6 ps of the top's | r21 |
| skew 100 ps between clk_core and divided clocks at crossing pairs | within 25.5 ps | within 31.8 ps | r15; r21 |
| plain top channels at most 12 um | | passes (`make check-channels` on 9_eco), 11.88 um at most | r21 |
| static IR drop 1.0% (partition) and 2.0% (top) | 0.58% at 15.12 mW | 0.74% at 173.8 mW, each partition at its own 15.12 mW | r21; r21 |
| divider phase, no unknown control output, release phase (four-state) | passes, and fails on each of four planted faults | | `sim/run_fourstate.sh` |
| scan shift through every chain | 8 chains pass on the final netlist; fails on swapped SI nets | 40 chains pass on the final netlists | r21; r21 |
| sign-off (`signoff run`) in both modes | **SIGNOFF PASS**, 27 checks; `--release` SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; `--release` SIGNOFF PASS; clock-pin slew 51.1 ps at TT | r21; r21 |

The sustained workload (`test=workload`, the default run of each bench)
gives the element time and the activity for power. At the partition in r21
it checked 4 elements against the model's records and printed `FIGURE
element_cycles 12404`; the longest element took 12,404 clk_core cycles
(11.03 us at 1.125 GHz), against 16,000, and the partition drew 15.12 mW at
TT. In r21 the top's workload gave 80 results, none failed, printed `FIGURE
element_cycles 12407` (12,474 cycles at most as seen from the ports), and
the top drew 173.8 mW at TT with its partitions and SRAMs.

Partition figures are the sign-off command's unless the own scripts are
named (insertion, skew: `make check-clocks`, on the routed partition and
its SPEF). The top's figures rest on the typical-only SRAM views and are
estimates.

The requirements estimated 26,000 cells a partition and 14,000 at the top.
Trial synthesis gave about 73,000 and 35,000, which the specification now
states as the planned size (section Planned size): the LMS fit alone is
about 41,000 cells, because its 20 products of 16 by 16 bits are built
without the platform's adder map (with the map the fit missed its period by
680 ps, r01). Both levels stay within sign-off's size check. Release 1.0 kept the
RTL-freeze outline of 104.976 x 156.072 um for the partition and a top die
of 336.272 x 336.420 um. Since then the partition's products are
Booth-encoded, about 10,000 cells fewer, and its outline is derived from
its area (specification, Derived sizes), with the locked goals as
ceilings.

## Verification

The testbenches of both levels are self-checking, and sign-off runs them on
the RTL and on the netlists, with coverage and drawn mutants. In r21 the
top's bench caught 86.7% of 30 mutants over all modules and 90.0% of 20 in
control logic (limits 85% and 70%). Six survived. The `memory` run now
checks that two `MU_SHIFT` values which reach the clamped step shift of 15,
one through the clamp and one exactly, give the same record, and a run of
the bench on sign-off's mutant netlist shows that this catches survivor 4
(the clamp value). The other five are argued, not proved, to change
nothing that the specification defines at the top's ports:

| mutant | where | why the ports cannot see it |
|---|---|---|
| 5 | `txhm_register_file.sv:188`, `ack_rdata` | the read word is 0 in `LOOKUP` either way, and the APB slave samples it only after the acknowledge |
| 16 | `txhm_chan_control.sv:73`, `busy_before` | matters only for a start one cycle after `elem_busy` falls, which the top cannot send; the partition bench has no check for it |
| 24 | `txhm_top_divider.sv:23`, `period_last` | every user of the phase moves with it, so only the divider's phase at release changes |
| 95 | `txhm_chan_control.sv:128`, `write_done` | the record still goes out whole, because the write-back handshake does not use `write_done` |
| 108 | `txhm_neighbor_test.sv:170`, `mark_element` | it is read only with `mark`, and then equals the element decided either way |

With the new check, `signoff run --only lock,design,bench,coverage,mutants`
on the top (after commit c0abe30) catches 90.0% of the 30 mutants and
90.0% of the 20 in control logic, and lists only the five survivors above.
The bench change came after release 1.0, whose sign-off ran the bench
without it.

The reset faults mended in commit 921218c each have a test that fails on
the RTL before it and passes on it. The partition's `reset_outputs` run
holds `rst_n` low for one cycle at 61 points across the capture reads and
the write-back, and checks every output with a reset value from the third
cycle after the fall. The top's `capture_fail`, `resets` and `overrun`
runs end with sweeps of `rst_smp_n` across the report of a failed capture
(a bad beat after sample 0, a timeout, a full capture FIFO with `clk_core`
at an eighth of its rate) in steps of 0.1 to 0.25 `clk_smp` cycles, with
repeats that end well, and each sweep must show both outcomes, a failure
reported once or a capture repeated with nothing reported. `resets` also
checks that a capture aborted while `CTRL.RUN` is clear is repeated and
keeps `STATUS.capture_busy` high until it is in the capture pair, and that
a cleared mask bit skips the repeat. The top's 12 runs now take 48 s
together, over the 40 s that sign-off advises for gate simulation and
mutants. Known gaps: the check that a good record is not overwritten by a
failed word did not fail on the old RTL, since the counts caught the flood
first; the mask-bit parts of the `resets` test pass on the old RTL too;
`STATUS` is not judged in the few cycles between a capture entering the
pair and the partition's busy bit reaching the top; and the partition
test does not check `scan_out`, which the gate-level runs drive from the
chains.

## RTL freeze

The RTL is frozen at commit 0742ae6. The last changes released the divided
logic at a fixed phase after the dividers (review R16) and held results
until the neighbor test marks them (R15). After freeze an RTL change needs a
reason from a report, a review or a failing test. Synthesis now maps the
partition's register arrays to flip-flops before its memory passes, so that
every register keeps its RTL name (r11). Two failing tests called for the
only RTL changes since freeze (commit 3c937f4, r15): the partition's
assertions now judge only after reset, which gate simulation of the top
needed (review R22), and the fit's step shifts follow the measured
reference power, so that the reset `MU_SHIFT` converges from -10 to -6 dBFS
(R23). Three reset faults called for the changes of commit 921218c, each
with a bench test that fails without it: a reset of the capture path that
met a failed capture in the cycle of its report left the failure raised, so
that it was counted again and again; a capture aborted with `CTRL.RUN`
clear waited for `RUN` while `STATUS` read idle; and the partition's
`cap_rd_addr` and `wb_data` registers had no reset.

## Test command

    bash .ci/run

It runs `make ci` (`scripts/ci.sh`): the model's tests; `signoff run --only
lock,design,bench,coverage,mutants` on both levels; the partition flow
through global placement with its flow and floorplan checks and their
planted faults; the top through placement on views of the globally placed
partition, with its floorplan check and planted fault; at both levels the
check that the `shift` constraints give every register a launching clock
edge (`make check-flow-shift`), and its planted fault, `scan_mode` held at
the port; `signoff run
--early` on both levels; and the four-state checks with their four planted
faults. Its last line counts the steps.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (its `--record` option writes `runs/signoff.csv`), and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. Nothing else is
installed.

## Building

| target | what it does |
|---|---|
| `make chan` | partition: synthesis, floorplan, power grid, scan swap, global placement with scan stitching, placement, clock tree and hold repair, global and detailed routing, ECO, fill, GDS and the routed views |
| `make top` | top on the partition's views, to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of both levels in `build/handoff/` |
| `make signoff` | rebuilds both levels, runs `signoff run` on each and every own check with its planted fault (`scripts/signoff_all.sh`) |
| `make check-clocks`, `check-crossings`, `check-flat`, `check-channels`, `check-cells-final`, `check-hold-buffers` | the own checks (`LEVEL=chan|top`, `TIMING_STAGE=final`), each with a `-bad` twin |
| `make scan-sim LEVEL=chan|top NETLIST=...` | scan shift through every chain of a netlist, and `scan-sim-bad` |
| `make ci-flow`, `ci-top-flow` | the partition through global placement or the top through placement, with the floorplan check and the `shift` clock check and their bad cases (the partition also with the flow check) |
| `make pictures` | the layout pictures in doc/ |
| `make LAGS=2 chan-synth` | the partition at another `LAGS_PER_CYCLE`, from a build-time copy of the package |

Stages keep a database each under `build/txhm_chan/` and `build/txhm_top/`
and run again only when the content of their inputs changes. The top is
built on the routed partition's views (`views_final`), each written in a
session of one corner, so that its database holds the LEF that it is signed
off with and its tree is balanced to the clock insertion that the views
give. Hold is repaired in sessions of one corner and mode each: `func` at
FF, `shift` at FF and SS, then `func` at SS, which also recovers setup,
because with both corners loaded a divided clock takes the slow latency up
to its gate at FF too. Scan hops are repaired to a 10 ps margin and the
rest to 15 ps (r15). The `shift` sessions read the delivered `shift`
constraints as they are. These hold `scan_mode` at the top's clock-mux
selects only, because OpenSTA passes no rising edge through a clock gate
whose test enable is held at 1, and every session stops if a register gets
no launching clock edge. Global routing reserves more of M2 and
M3 than of the layers above (adjustments 0.6, 0.45 and 0.15), since the
cell pins and the full adders' input rails crowd M2 (r27). The ECO repeats
the sessions on the routed layout, timed with the parasitics extracted when
the block was routed, and skips each one that finds nothing to repair. In
`func` it first slows failing hold paths by moving cells to a slower
threshold flavor of the same footprint, which keeps the wires (r23). What
that cannot mend gets buffers, whose nets the session leaves unrouted and
the next sessions time on placement estimates beside the routed SPEF; the
last session of each level routes the block once (`flow/eco_route.tcl`;
r28 at the top, r29 at the partition). Release 1.0 rerouted the top in
three sessions. Since the top's last session always routes it again, the
top's first detailed route stops after one pass and serves only to time
the ECO. The hold sessions and the top's last ECO session repair the paths
from the scan inputs to 30 ps, because their wires from the edge pins
lost up to 20 ps between the estimates and sign-off (r28, r29). A last
top stage times the routed block as sign-off does and, while `shift` hold
at FF fails, moves the clock muxes' test-input chains and then the mux
cells to SLVT of the same footprint, with no wire changed (r30).

The top's tree is built by the tree builder from one BUFx24 at the clock
pin. The partitions' and SRAMs' clock pins and the clk_div4 gate are kept
off it, and each gets a chain of BUFx12f from the tree net that puts its
registers nearest the mean arrival of the top's registers (for a partition,
through its view's insertion), chosen by timing the candidates in two
passes (r13). The clock muxes' test inputs are chained the same way, so
that in shift mode the clk_smp and pclk registers meet the clk_core
registers. A last top-only pass chains again the pins that legalization
pushed off target and feeds late clk_core leaves from earlier tree nets
(`flow/txhm_top/cts_balance.tcl`, r14).

## Correlator lags per cycle

`LAGS_PER_CYCLE` (package `txhm_pkg`) is 4. The partition's size and element time at each legal value
(r05, commit 03d5d4d):

| `LAGS_PER_CYCLE` | cells | area (um2) | clk_core cycles an element |
|---|---|---|---|
| 2 | 66,528 | 8,033.0 | 20,896 (model's schedule), over 16,000 |
| 4 | 71,764 | 8,694.2 | 12,406 (partition bench) |
| 8 | 81,999 | 10,008.8 | 8,296 (model's schedule) |

At 2 the correlation alone takes 32 passes of 512 cycles, so the element
breaks its budget. At 8 the partition is over the 78,000 cells that
sign-off's size check allows. 4 keeps both and is the nearest to the
planned 26,000 cells of the values that keep the element budget.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `chan/` partition, `top/` top |
| `model/` | bit-accurate Python model and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of both levels and the state SRAM model |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | flow checks, cell report, layout pictures, CI steps |
| `sim/` | four-state Icarus checks of the reset and the divider phase, and the scan shift simulation |
| `mk/` | make fragments of the own checks and the scan simulation |
| `signoff/` | sign-off configurations, locked limits, `pending` (open items) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` from `signoff run --record` |
