# Pathein-XBAR

Pathein-XBAR is the GPU's memory crossbar between 16 shader clusters and 16 L2
slices, on ASAP7 at 1.2 GHz. It has two independent two-stage networks, one for
requests and one for replies, each of four copies of one hardened 8x8 switch
tile (`xb_tile`). The tiles sit on the switched rail VDD_XB. The top level
(`pathein_xbar`) stays on the always-on rail VDD and holds the edge registers
with age stamping, two-stage link pipelines, the isolation clamps on every tile
output, the fabric power controller and the APB register block.

![Routed top level: clamps, link stages and edge registers in colour](runs/pathein_xbar_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review findings and their covering
tests are in [doc/design_review.rst](doc/design_review.rst), and integration
notes are in [doc/integration.rst](doc/integration.rst). The tile buffer depth
is 3 ([runs/depth_choice.rst](runs/depth_choice.rst)).

## Targets and results

The tile is signed off: its whole `signoff` run passed
([runs/signoff_tile_depth3.rst](runs/signoff_tile_depth3.rst)). The top is
**not signed off**: its whole run failed on static drop and on slews and port
buffers, with setup and hold slack open
([runs/signoff_top_depth3.rst](runs/signoff_top_depth3.rst)).

Figures come from the runs named. The RTL is that of 279ae1e at both levels
(`DEPTH` 3), and both layouts come from the flow of 9f806cb, the tile at 4
threads and the top at 8. The tile's whole run used the testbench of 60b6332
and the top's that of bfb7e32. Sign-off figures are sign-off's own. The own
checks ran on the same layouts with the scripts of 1714edb
([runs/own_checks_depth3.rst](runs/own_checks_depth3.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request, reply throughput, workload, DEPTH 3 | at least 6.4 flits/cycle | 7.17, 7.13 | signoff_tile_depth3 |
| Throughput at DEPTH 8 | 8.8 | 10.07, 10.06 | depth_choice (CI repeats it) |
| Starting utilization, tile and top (floorplan, port buffers and taps in) | 62% +/- 1 | 61.7%, 62.0% | CI floorplan check on the layouts of 9f806cb |
| Die, aspect | at most 95,200 um2, 1.5:1 | 349.8 x 233.3 um, 81,592 um2 | signoff_top_depth3 |
| Tile setup, hold (sign-off) | 0 ps | +1.0 ps, +11.4 ps | signoff_tile_depth3 |
| Top setup, func, SS (sign-off) | 0 ps | -55.9 ps, 51 endpoints | signoff_top_depth3 |
| Top hold, FF, every mode (sign-off) | 0 ps | -1.7 ps, 6 endpoints | signoff_top_depth3 |
| Flat setup SS, hold FF, func | 0 ps | -51.7 ps, -0.6 ps | own_checks_depth3 |
| Flat core_clk insertion, skew, SS | 650 ps, 120 ps | 427.8 ps, 46.9 ps | own_checks_depth3 |
| Flat core_clk insertion, skew, FF | 650 ps, 120 ps | 287.0 ps, 39.6 ps | own_checks_depth3 |
| SLVT share, whole block | at most 32% | 18.4% | own_checks_depth3 |
| Router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass at both levels | signoff runs |
| Static drop, tile, VDD_XB and VSS | 0.3% | 0.227% | signoff_tile_depth3 |
| Static drop, top, VDD, VDD_XB, VSS | 2.1% | 1.39%, 2.51%, 2.67% | signoff_top_depth3 |
| Drop at 1.25 x peak, VDD, VDD_XB, VSS (own arithmetic) | 3% | 1.7%, 3.4%, 3.6% | signoff_top_depth3 |
| Power, TT, workload window | none | 178.1 mW (tiles 8 x 18.29 mW) | signoff_top_depth3 |
| Mutants caught, tile | 85%, 70% control | 93.3%, 95% | signoff_tile_depth3 |
| Mutants caught, top | 85%, 70% control | 86.7%, 80% | signoff_top_depth3 |
| Lines, branches covered, tile and top | 90% | 100%, 100%; 99.6%, 99.2% | signoff runs |
| Placed cells, block | nearest 330,000 | 375,684 (top 52,476, tile 40,401) | signoff runs |
| Equivalence of each final netlist with its RTL | proved | proved, both levels | own_checks_depth3 |
| Scan shift through every chain | all chains | 8 tile chains, 80 top ports | own_checks_depth3 |
| No unknown at a top register or output after power-up or outside the loss window | pass | pass, RTL and final netlist | own_checks_depth3 |
| Tile outputs reach the top only through clamps | every output | 5,072 of 5,072 | own_checks_depth3 |
| Flops behind a clock gate, block | none | 50.2% (top 91.0%) | own_checks_depth3 |

## RTL freeze

The RTL is frozen again at commit 279ae1e. It sets the tile's `DEPTH` to 3,
the depth whose placed block comes nearest the specification's 330,000 cells,
clock-gates the top's flit banks so that they load only with their valid or
while their source tile is clamped, holds the tile scan outputs at 0 outside
test and resets the command registers, so that no top register or output is
unknown after reset or outside the stated window after a rail loss. The
throughput, bench, mutant and coverage runs were repeated on it. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test.

The outline comes from both synthesized netlists (`make outline`,
`scripts/outline.py`): a tile of 157.0 x 50.2 um whose core starts at 61.4%,
in a block of 349.8 x 233.3 um whose rows start at 62.0%, with 12 um side
channels and an 11.8 um central channel, none with rows
([doc/plan.rst](doc/plan.rst), section Outline and channels).

## Status

Closed: specification and interface (DEPTH 3, the arbitration and claim
rules, the rail-loss window), the review table with the closure findings,
the cycle model, the RTL (frozen), the testbench (mutants pass at both
levels), constraints for every mode, both levels routed to GDS with no router
violation, the tile's whole sign-off (SIGNOFF PASS), the top's drc, lvs,
routing, gatesim, crossings, levels, power, clocks, mutants and constraint
checks, the outline at 62% judged on the floorplans, the clamps fixed at their
tile pins, the tiles' power in the top's power and drop, the bumps as drop
sources, flat clock insertion and skew, SLVT, equivalence, scan shift, the
strict power-domain and clamp simulations, the clock-gating report, the
hand-off views and their check (`make release`, [doc/handoff.rst](doc/handoff.rst)),
and `make signoff`.

Open, each with a row in [signoff/pending](signoff/pending):

- The top's setup slack (-55.9 ps at sign-off, -51.5 ps in the flow, -51.7 ps
  flat). Tile inputs need their data 120 ps after the tile clock, and the edge
  registers that launch them are clocked about 35 ps after the tiles'
  registers. Useful skew for the edge registers was not tried.
- The top's hold (-1.7 ps on six `sl_rsp` ingress paths; -0.6 ps flat).
- The top's electrical check: six slews at hold cells that drive port wires
  across a tile, and 64 tile scan outputs without a port buffer after their
  fixed clamps.
- The top's static drop on VDD_XB and VSS (2.51% and 2.67% against 2.1%).
  At 1.25 times the peak power the block reaches 3.4% and 3.6% against 3%.
- `signoff run --release` was not run, because the top is not signed off.
- The placed block has 375,684 cells at the lowest allowed `DEPTH`, above the
  planned 330,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels and the four-state bench runs, and beside them the flow of both levels
through detailed routing to GDS, early sign-off of each placed level, the
floorplan check (the starting utilization on both floorplans), equivalence of
both final netlists, the measurements and flow gates (`make measure-ci`: flat
timing and clocks, SLVT, routed utilization,
unconstrained endpoints, unmatched constraints, unconnected supplies, unrouted
nets, router violations and slack), the netlist simulations (`make
netsim-ci`) and the throughput runs at DEPTH 3 and 8. Each own check has a
self-test that must fail on a bad input. `make THREADS=4 final-tile
views-tile` and then `make THREADS=8 final-top` build both levels to GDS in
`build/`, the counts at which the recorded layouts were made. `make signoff`
builds both levels and runs the whole sign-off of the tile, then of the top,
and then the own checks; the tile's run took 27 minutes and the top's 39.
A clean clone with an empty HOME ran `make ci` in 61 minutes at f8acabd,
most of it the top's layout (about 30 minutes beside the function checks) and
the throughput builds at DEPTH 3 and 8 (about 20 minutes).
`make release` builds the hand-off folder in `build/release` from committed
files, and `make data-flow-picture` draws the picture above. `make model` runs
the protocol models (needs the Debian package rumur) and `make cycle-model`
the cycle model.

Required tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/README.rst](tools/README.rst),
Verilator, Yosys (the RTL register list of the power simulation), OpenROAD
(pictures and checks), KLayout and its Python module (GDS and the data-flow
picture), Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench, models of two kit cells for own simulations |
| `model/` | cycle model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts |
| `upf/` | power intent of the two rails |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI targets and own checks |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration notes |
