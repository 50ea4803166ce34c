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

![Top after placement](doc/layout_top.png)

The design is **not signed off**. It is synthesized at full size and placed
at both levels; clock trees, routing and the full sign-off run come next.
Open items are in `signoff/pending`, each with its figure.

## Targets and results

Each figure names the run (see `runs/runs.csv`) and the commit it came from.

| target (specification) | partition `txhm_chan` | top `txhm_top` | run, commit |
|---|---|---|---|
| clk_core 1.125 GHz, placed WNS at SS within 5% of the period (-44 ps) | +13.1 ps, TNS 0 | +85.1 ps, TNS 0 | r03, r04 at 03d5d4d |
| clk_div2 562.5 MHz, placed WNS at SS | +70.2 ps | (none at the top) | r03 |
| clk_div4 281.25 MHz, placed WNS at SS | +465.5 ps | +54.3 ps | r03, r04 |
| clk_smp 491.52 MHz and pclk 100 MHz, placed WNS at SS | | +875.9 ps, +4,569.3 ps | r04 |
| element time at most 16,000 clk_core cycles | 12,406 (partition bench) | 12,407 (top bench, `ELEM_CYCLES`) | benches at 03d5d4d |
| planned cells 26,000 a partition, 14,000 at the top (ceilings 52,000 and 28,000) | **71,764, missed** | **34,934, missed** | r03, r04 |
| SLVT at most 28% of cells | 27.1% placed | 14.5% placed | r03, r04 |
| partition utilization 58% of the finished layout, aspect 3:2 | outline 108.9 x 163.6 um (1.50); 50.2% placed, before tree and repair | | r03 |
| plain top channels at most 12 um | | 11.77 um north, 11.88 um middle and capture | r04 |
| layers M1 to M6 (partition), M1 to M7 (top) | held by the flow check | held by the flow check | r03, r04 |
| insertion delay 595 ps (clk_core), 715 ps (divided); skew 80 / 100 / 100 ps | not measured, no clock tree yet | not measured; the path from the pin to the farthest partition clock pin (`u_chan2`) is 507.7 um, against about 350 um in the plan | r04 |
| static IR drop 1.0% (partition) and 2.0% (top) of the 3% | not measured | not measured | |
| every divider leaves reset in one phase (four-state simulation) | passes: 9 clocks equal in 2,133 samples over 24 resets | | `sim/run_fourstate.sh` at 03d5d4d |
| no control output unknown after reset (four-state simulation) | passes: 4,325 samples | | `sim/run_fourstate.sh` at 03d5d4d |
| sign-off (`signoff run`) in both modes | not run in full: layout not routed | not run in full | |

Timing figures are at placement, with ideal clocks, placement parasitics,
5% OCV and 25 ps setup uncertainty; the top's figures rest on the
typical-only SRAM views and are estimates.

The cell counts are far over the plan. The LMS fit alone is about 42,000
cells: its 20 products of 16 by 16 bits (estimate, gradient and third-order
basis, one sample a `clk_div2` cycle) are built without the platform's adder
map, because with the map the fit missed its period by 680 ps (r01). Both
levels stay within sign-off's size check (1.5 times the ceiling), but the
dies grow to 111 x 166 um (partition) and 349 x 356 um (top) against the
plan's 65 x 98 and 272 x 208 um.

## Test command

    bash .ci/run

It runs `make ci` (`scripts/ci.sh`): the model's tests; `signoff run --only
lock,design,bench,mutants` on both levels; the partition flow through global
placement with its flow and floorplan checks and their planted faults;
`signoff run --early` on both levels; and the four-state reset and divider
phase checks with their phase fault. Its last line counts the steps. A run
from a clean checkout took 25 minutes on 15 cores (commit 0e0d324).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. Nothing else is
installed.

## Building

| target | what it does |
|---|---|
| `make chan-synth` ... `make chan-place` | partition: synthesis, floorplan, power grid, scan swap, global placement, placement |
| `make chan-abstract` | the partition's LEF and one Liberty view a corner, for the top |
| `make top-synth` ... `make top-place` | top, on the partition's views |
| `make ci-flow` | the partition through global placement, with the flow and floorplan checks |
| `make pictures` | the layout pictures in doc/ |
| `make LAGS=2 chan-synth` | the partition at another `LAGS_PER_CYCLE`, from a build-time copy of the package |

Stages keep a database each under `build/txhm_chan/` and `build/txhm_top/`
and run again only when the content of their inputs changes.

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
| `sim/` | four-state Icarus checks of the reset and the divider phase |
| `signoff/` | sign-off configurations, locked limits, `pending` (open items) |
| `runs/` | the table of runs and a record of each run that decided something |
