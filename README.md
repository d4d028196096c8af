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

The tile is signed off: its whole `signoff` run and its release run passed
([runs/signoff_1_1.rst](runs/signoff_1_1.rst),
[runs/release_tile.rst](runs/release_tile.rst)). The top is **not signed
off**. Its whole run passed every check except the static drop, which stays
open in [signoff/pending](signoff/pending) as a limit of the sign-off
command's solver ([runs/signoff_1_1.rst](runs/signoff_1_1.rst)). That solver
feeds all of each tile's current in at the middles of its M6 pin strips and
reads VDD_XB 3.68% and VSS 2.67% against 2.1%. With each contact drawing the
current that the tile's own drop run sends through it, the top reads VDD_XB
1.85% and VSS 1.32% on the bump map of release 1.1 (`make ir-tile-map`,
[runs/grid_bumps.rst](runs/grid_bumps.rst)); that run stands in for the open
item.

Figures come from the runs named. The RTL is that of 279ae1e at both levels
(`DEPTH` 3). The tile comes from the flow of 9f806cb at 4 threads, rebuilt
from the files of 532f510 for its whole run of release 1.1
([runs/signoff_1_1.rst](runs/signoff_1_1.rst)). The top comes from the flow
of 5b1e49a at 8 threads with the bump map of 202728d. Its tree builds the
ingress flit banks 35 ps and their valid registers 30 ps ahead of the mean
clock arrival ([runs/flow_ingress_clocks.rst](runs/flow_ingress_clocks.rst)),
and its chains are ordered again on the tree
([runs/scan_tree.rst](runs/scan_tree.rst)). Sign-off figures are sign-off's
own. The top's whole run, its own checks, its drop with the tiles' current
map and its hand-off SDC check ran on that layout (runs scan_tree,
grid_bumps and handoff_sdc_modes).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request, reply throughput, workload, DEPTH 3 | at least 6.4 flits/cycle | 7.17, 7.13 | signoff_tile_depth3 |
| Throughput at DEPTH 8 | 8.8 | 10.07, 10.06 | depth_choice (CI repeats it) |
| Starting utilization, tile and top (floorplan, port buffers and taps in) | 62% +/- 1 | 61.7%, 62.0% | CI floorplan check on the layouts of record |
| Die, top and tile, aspect of the top | at most 81,600 um2 and 7,890 um2, 1.5:1 | 349.8 x 233.3 um (81,592 um2), 157.0 x 50.2 um (7,883 um2) | signoff_1_1 |
| Tile setup, hold (sign-off) | 0 ps | +1.0 ps, +11.4 ps | signoff_1_1 |
| Top setup, SS, every mode (sign-off) | 0 ps | +17.4 ps | scan_tree |
| Top hold, FF, every mode, shift included (sign-off) | 0 ps | +7.4 ps | scan_tree |
| Port registers from the mean clock arrival (sign-off) | 41.7 ps | 35.5 ps | scan_tree |
| Flat setup SS, hold FF, func | 0 ps | +6.9 ps, +10.1 ps | scan_tree |
| Flat setup SS, hold FF, fabric_off and shift | 0 ps | fabric_off +11.5, +9.1 ps; shift +125.6, +10.1 ps | scan_tree |
| Flat core_clk insertion, skew, func and shift, SS | 650 ps, 120 ps | 431.8 ps, 64.3 ps | scan_tree |
| Flat core_clk insertion, skew, func and shift, TT | 650 ps, 120 ps | 345.6 ps, 55.9 ps | scan_tree |
| Flat core_clk insertion, skew, func and shift, FF | 650 ps, 120 ps | 300.1 ps, 52.1 ps | scan_tree |
| SLVT share, whole block | at most 32% | 18.7% | scan_tree |
| Scan-only delay cells on the top's chains, early-to-mean links | none, 0 | 941 (3,151 before), 0 | scan_tree |
| Router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass at both levels | signoff_1_1, scan_tree |
| Static drop, tile, VDD_XB and VSS | 0.3% | 0.212%, 0.227% | signoff_1_1 |
| Static drop, top, VDD, VDD_XB, VSS (sign-off, tile current at strip middles) | 2.1% | 1.47%, **3.68%**, **2.67%** (open, `tool:`) | scan_tree |
| Static drop, top, VDD_XB, VSS, tile's own current at each contact (stand-in) | 2.1% | 1.85%, 1.32% | grid_bumps |
| Drop at 1.25 x peak, VDD (top), VDD_XB and VSS (top map and tile; own arithmetic) | 3% | 1.83%, 2.58%, 1.93% | scan_tree, grid_bumps |
| Power, TT, workload window | none | 179.2 mW (tiles 8 x 18.29 mW) | scan_tree |
| Mutants caught, tile | 85%, 70% control | 93.3%, 95% | signoff_1_1 |
| Mutants caught, top | 85%, 70% control | 86.7%, 80% | scan_tree |
| Lines, branches covered, tile and top | 90% | 100%, 100%; 99.6%, 99.2% | signoff runs |
| Placed cells, block | nearest 330,000 | 370,491 (top 47,283, tile 40,401) | signoff_1_1, scan_tree |
| Equivalence of each final netlist with its RTL | proved | proved, both levels | scan_tree |
| Scan shift through every chain | all chains | 8 tile chains, 80 top ports | scan_tree |
| No unknown at a top register or output after power-up or outside the loss window | pass | pass, RTL and final netlist | scan_tree |
| Tile outputs reach the top only through clamps | every output | 5,072 of 5,072 | scan_tree |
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
rules, the rail-loss window), the review table with the findings on release
1.0 and the bump map's plan change (G1 to G7), the cycle model, the RTL
(frozen), the testbench (mutants pass at both levels), constraints for every
mode, both levels routed to GDS with no router violation, the tile's whole
sign-off and release run (SIGNOFF PASS), every check of the top's whole run
but the drop (setup, hold, electrical, clocks, drc, lvs, routing, gatesim,
crossings, levels, power, mutants, goals and the constraint checks), the
outline at 62% judged on the floorplans, the clamps fixed at their tile pins,
the tiles' power in the top's power and drop, the bumps as drop sources, the
bump map for the tiles' own current, which meets 2.1% with each tile's
current at each contact ([runs/grid_bumps.rst](runs/grid_bumps.rst)), flat
timing in every mode, clock insertion and skew, SLVT, equivalence, scan
shift, the top's chains ordered on the clock tree so that none shifts from an
early ingress register into one at the mean (G3,
[runs/scan_tree.rst](runs/scan_tree.rst)), the strict power-domain and clamp
simulations, the clock-gating report, the hand-off views and their check (`make release`,
[doc/handoff.rst](doc/handoff.rst)) with a stand-alone SDC for each level,
mode and corner that gives the project's delays and slacks at every port
([runs/handoff_sdc_modes.rst](runs/handoff_sdc_modes.rst)), the notes of
releases 1.0 and 1.1 ([doc/release_notes.rst](doc/release_notes.rst)),
`make signoff` with an exit status that is 0 only when the design is signed
off, run end to end from a clean clone
([runs/signoff_clean_1_1.rst](runs/signoff_clean_1_1.rst)), and the own top
drop estimate at the tiles' sign-off power
([runs/handoff_sdc.rst](runs/handoff_sdc.rst)).

Open:

- The top's static drop at sign-off (VDD_XB 3.68%, VSS 2.67% against 2.1%),
  in [signoff/pending](signoff/pending) under `tool:`; runs on sign-off
  1.6d after the chain order, the last a run of its own on the build of
  1aa64ea, gave the same figures
  ([runs/scan_tree.rst](runs/scan_tree.rst), Drop retried). The sign-off command's
  solver ties each tile supply pin to one node at the middle of each strip
  and feeds the tile's whole current there. The own check that stands in,
  with each tile's own current at each contact, reads 1.85% and 1.32%
  (`make ir-tile-map`). Three grid attempts are named in the pending row.
  Only SIGNOFF PASS signs off, so the top is not signed off.
- `signoff run --release` passes at the tile and fails at the top on that
  drop alone, because a release allows nothing open
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- Listed miss: the allocator starves a header without bound when its input
  is inside a packet to another output and a younger header keeps claiming
  (G6). `make model` fails on the allocator model's packets size
  ([runs/models.rst](runs/models.rst)), and the bench run `+test=starve`
  fails at the top (a header waits 542 cycles against 538,
  [runs/bench_starve.rst](runs/bench_starve.rst)). CI runs `make
  bench-misses`, which passes while that run fails as listed, and its
  self-test; the RTL is unchanged. The fix, a header whose input is inside a
  packet taking part in the claim, was tried to the whole sign-off of both
  levels: the starve run and the models pass with it, the trial tile signed off
  (+2.1 ps) and the trial top stayed open on the drop alone, but the tile's own
  setup gate read -1.0 ps, and three attempts at that gate failed, so it was
  not adopted ([runs/claim_fix.rst](runs/claim_fix.rst)).
- The placed block has 370,491 cells at the lowest allowed `DEPTH`, above the
  planned 330,000.
- The equivalence self-test changes the first gate of one kind in a copy of
  each netlist. On the trial top of the claim fix the first XOR2 gave no
  answer, so the top's copy now changes its first AND2 (a difference in 18 s
  on the top of record); a netlist whose first AND2 cannot be refuted would
  fail the self-test again ([tools/README.rst](tools/README.rst)).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs ten branches side by side, each into its own log in `build/ci`
([runs/ci_time.rst](runs/ci_time.rst)): the sign-off command's lock, design,
bench and mutant checks at each level, the self-tests, the protocol models,
the four-state bench runs and the bench's listed misses (`make
bench-misses`), the throughput runs at DEPTH 3 and 8, the flow of both levels
through detailed routing to GDS, early sign-off of each placed level, the
floorplan check (the starting utilization on both floorplans), equivalence of
both final netlists, the measurements and flow gates (`make measure-ci`: flat
timing and clocks, SLVT, routed utilization, unconstrained endpoints,
unmatched constraints, unconnected supplies, unrouted nets, router violations
and slack) and the netlist simulations (`make netsim-ci`). The flat timing
covers func, fabric_off and shift at SS, TT and FF
([runs/flat_modes.rst](runs/flat_modes.rst)). Each own check has a self-test
that must fail on a bad input. A clean clone of 24bdf0e with an empty HOME ran
`.ci/run` in 23 minutes, every branch passing, and rebuilt both layouts
identical to those of record ([runs/ci_time.rst](runs/ci_time.rst)).

`make THREADS=4 final-tile views-tile` and then `make THREADS=8 final-top`
build both levels to GDS in `build/`, the counts at which the recorded
layouts were made. `make signoff` builds both levels and runs the whole
sign-off of the tile, then of the top, and then the own checks. It exits 1
unless both runs end in SIGNOFF PASS and every own check passes, and its last
line says whether the design is signed off. On a clean clone of 6bbae2d it
took 56 minutes, found every recorded figure again, ended in SIGNOFF PASS at
the tile and SIGNOFF OPEN at the top on the drop alone, passed every own
check, and exited non-zero with "pathein_xbar: NOT signed off: top SIGNOFF
OPEN (ir)" ([runs/signoff_clean_1_1.rst](runs/signoff_clean_1_1.rst)).
`make handoff-sdc` writes the stand-alone SDC of each level, mode and corner
and compares each with the project's SDC on the routed layout.
`make release` builds the hand-off folder in `build/release` from committed
files, and `make data-flow-picture` draws the picture above. `make model` runs
the protocol models (needs the Debian package rumur, which `.ci/run` installs) and `make cycle-model`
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
