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

The design is **signed off** at both levels on build r31
(`runs/r31_hierarchy_skew.rst`), one `make signoff` at 11 threads from a
clean clone with an empty build folder, whose top stages were brought to
commit fdb9d94 in the same clone as the record describes. Its `signoff run`
ends SIGNOFF PASS at the partition (28 checks) and at the top
(30 checks), in `func` and `shift` at every corner, and every one
of the project's own checks in the run passes with its planted fault. Among
them are flat timing over both levels in both modes, with a scan clock skew
over the hierarchy of 78.3 ps in `shift` at SS against 100, and the scan
shift simulation through all 40 chains of the top. `signoff run --release`
ends SIGNOFF PASS on r31's partition and has not run on the top. The hand-off set
(`make handoff`) and the integration notes come from r31.

The partition is synthesized with Booth-encoded products and full-adder
compressor trees on an outline derived from its area (specification,
Derived sizes). The delivered `shift` constraints hold `scan_mode` only at
the top's clock-mux selects, so that the registers behind the clock gates
are timed. Release 1.0 is commit 395fe68 (r21). The open items are listed
in `signoff/pending`: the area and power reductions that release 1.1 asked
for, which r31 misses, the rebuild time at 8 threads, which has not been
measured, and two model tests of `MU_SHIFT` values that the interface no
longer gives, which fail and stay in.

## Targets and results

Figures are from r31 and its sign-off runs unless another run is named
(see `runs/runs.csv`). Partition figures are the sign-off command's unless
an own script is named. The top's figures rest on the typical-only SRAM
views and are estimates.

| target (specification) | partition `txhm_chan` | top `txhm_top` |
|---|---|---|
| clk_core 1.125 GHz, setup at SS, TT and FF after routing | met: +43.4 ps at SS, +136.6 at TT, +174.6 at FF | met: +20.0 ps at SS, +187.0 at TT, +256.5 at FF (partition views); +20.0 ps at SS flat over both levels (`make check-flat`) |
| hold, `func` | met: +29.6, +15.6, +4.5 ps | met: +23.4 ps at SS, +13.0 at TT, +2.9 at FF; +0.6 ps flat at FF |
| `shift` mode | met: setup +3.52 ns, hold +29.6 ps at SS, +4.5 at FF | met: hold +23.4 ps at SS, +13.0 at TT, +2.9 at FF (sign-off); flat: hold +23.4 ps at SS, +0.6 ps at FF |
| element time at most 16,000 clk_core cycles | 12,404 (partition bench) | 12,407 (top bench) |
| cells (requirements: about 26,000 a partition and 14,000 at the top; specification, Planned size) | 63,403 synthesized, 65,060 routed | 35,401 synthesized, 38,004 routed |
| SLVT at most 28% of cells | 14.2% routed (`scripts/cell_report.py`) | 14.7% routed; 14.3% over the four partitions and the top |
| partition utilization 58% of the finished layout, aspect 3:2 | 58.0% of the 95.040 x 142.560 um core (1.50) | |
| insertion delay from the pin, 595 ps (clk_core) and 715 ps (divided) at SS | 272.3 / 279.6 / 272.5 ps (`make check-clocks`) | flat, from the top's pin: clk_core 549.1 ps, clk_div2 556.4, clk_div4 549.3 at most |
| skew 80 ps within a partition domain | 24.4 ps clk_core, 21.3 clk_div2, 17.3 clk_div4 | |
| skew 100 ps across the hierarchy | | 70.9 ps in `func`, 78.3 ps in `shift` at SS (flat) |
| skew 100 ps between clk_core and divided clocks at crossing pairs | met at 456 register pairs (`make check-clocks`) | met at 721 register pairs (`make check-clocks`) |
| plain top channels at most 12 um | | passes (`make check-channels` on `9_eco`), 11.88 um at most |
| static IR drop 1.0% (partition) and 2.0% (top) | 0.33% at 14.23 mW | 0.94% at 170.0 mW, each partition at its own 14.23 mW |
| partition area 20% below release 1.0 (release 1.1) | **missed**: 7,799.8 um2, 15.5% below release 1.0's 9,231.9 | |
| partition power 10% below release 1.0 (release 1.1) | **missed**: 14.23 mW at TT, 5.9% below release 1.0's 15.12 | chip 170.0 mW at TT (release 1.0: 173.8 mW) |
| divider phase, no unknown control output, release phase (four-state) | passes, and fails on each of four planted faults (`sim/run_fourstate.sh`) | |
| scan shift through every chain | 8 chains pass on the final netlist, and fail on swapped SI nets | 40 chains pass on the final netlists |
| sign-off (`signoff run`) in both modes | **SIGNOFF PASS**, 28 checks; `--release` SIGNOFF PASS | **SIGNOFF PASS**, 30 checks |

The sustained workload (`test=workload`, the default run of each bench)
gives the element time and the activity for power. At the partition it
checks 4 elements against the model's records and prints `FIGURE
element_cycles 12404`; the longest element takes 12,404 clk_core cycles
(11.03 us at 1.125 GHz), against 16,000. The top's workload gives 80
results, none failed, and prints `FIGURE element_cycles 12407`.

The requirements estimated 26,000 cells a partition and 14,000 at the top.
Trial synthesis gave about 73,000 and 35,000, which the specification
states as the planned size (section Planned size): the LMS fit alone is
about 41,000 cells, because its 20 products of 16 by 16 bits are built
without the platform's adder map (with the map the fit missed its period by
680 ps, r01). With the products Booth-encoded the partition has 63,403
cells. Both levels stay within sign-off's size check.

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
lost up to 20 ps between the estimates and sign-off (r28, r29). Two last
top stages time the routed block as sign-off does and change only
threshold flavors of the same footprint, so no wire changes. While `shift`
hold at FF fails, the first moves the clock muxes' test-input chains and
then the mux cells to SLVT (r30), and then slows the failing data paths
(r31). The second speeds every path under 10 ps of setup at SS in `func`,
and every path from a port under 35 ps, because flat timing with the
partitions' registers in view counts the port budgets from a later
register (r31).

The top's tree is built by the tree builder from one BUFx24 at the clock
pin. The partitions' and SRAMs' clock pins and the clk_div4 gate are kept
off it, and each gets a chain of BUFx12f from the tree net that puts its
registers nearest the mean arrival of the top's registers (for a partition,
through its view's insertion), chosen by timing the candidates in two
passes (r13). The clock muxes' test inputs are chained the same way, so
that in shift mode the clk_smp and pclk registers meet the clk_core
registers. A last top-only pass chains again the pins that legalization
pushed off target, moves every register that the builder left on a branch
net of the tree to the leaf net of the nearest register, and feeds each
clk_core leaf whose registers come more than 30 ps from the mean from
another tree net (`flow/txhm_top/cts_balance.tcl`, r14, r31). It then
reports the window of clk_core arrivals over the hierarchy, the partitions'
registers taken from their pins and their views' earliest and latest
insertion, and stops if a register is still on a branch net. The views'
insertion assumes an ideal edge at the partition's pin, and flat timing
puts the partitions' registers about 27 ps later (r30, r31), so the window
reads low for them. `make check-flat` judges the skew over the hierarchy.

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
