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

Release 1.2 is release 1.1 with the output-claim fix of review finding G6,
brought in as a functional ECO on the released layouts: the RTL, bench and
model changes are patches in `eco/claim`, applied by make to a copy, and the
ECO is a script on release 1.1's routed tile (*Pathein-XBAR design
specification*, section Release 1.2). Each release's commit and the way to
build it are in [doc/release_notes.rst](doc/release_notes.rst): release 1.0 is
173ce9a, 1.1 is 1aa64ea and 1.2 is e885213, and `git checkout COMMIT` followed
by `make release` builds each from its own files.

## Targets and results

The ECO tile is signed off: its whole `signoff` run passed at the request
column's contacts (`signoff/xb_tile_claim.toml`) and at the reply column's
(`signoff/xb_tile_reply_claim.toml`). The top is **not signed off**. Its whole
run with the ECO tile (`signoff/pathein_xbar_claim.toml`) passed every check
except the static drop, which stays open in [signoff/pending](signoff/pending)
as a limit of the sign-off command's solver, as in release 1.1. That solver
feeds all of each tile's current in at the middles of its M6 pin strips and
reads VDD_XB 3.68% and VSS 2.67% against 2.1%. With each contact drawing the
current that the ECO tile's own drop run sends through it, the top reads
VDD_XB 1.85% and VSS 1.32% (`make eco-claim-ir-map`,
[runs/signoff_clean_1_2.rst](runs/signoff_clean_1_2.rst)); that run stands
in for the open item.

Figures come from the runs named. The layouts are release 1.1's (RTL of
279ae1e at `DEPTH` 3, the tile from the flow of 9f806cb at 4 threads, the top
from the flow of 5b1e49a at 8 threads with the bump map of 202728d) with the
claim ECO of 8d29b68 applied to the tile. The whole runs of all three ECO
configurations, with `--record`, and the own checks ran by `make signoff` on
a clean clone of 8d29b68 ([runs/signoff_clean_1_2.rst](runs/signoff_clean_1_2.rst)).
Sign-off figures are sign-off's own. Figures marked 1.1 were not changed by
the ECO and come from release 1.1's runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request, reply throughput, workload, DEPTH 3 | at least 6.4 flits/cycle | 7.17, 7.13 | signoff_tile_depth3 |
| Throughput at DEPTH 8 | 8.8 | 10.07, 10.06 | depth_choice (CI repeats it) |
| Starting utilization, tile and top (floorplan, port buffers and taps in) | 62% +/- 1 | 61.7%, 62.0% | CI floorplan check on the layouts of record |
| Die, top and tile, aspect of the top | at most 81,600 um2 and 7,890 um2, 1.5:1 | 349.8 x 233.3 um (81,592 um2), 157.0 x 50.2 um (7,883 um2) | signoff_1_1 |
| Tile setup, hold (sign-off) | 0 ps | +1.58 ps, +10.05 ps (release 1.1: +0.98, +11.4) | signoff_clean_1_2 |
| Tile setup, hold (own gate on the routed tile) | 0 ps | +0.3 ps, +12.3 ps (release 1.1: 0.0, +12.8) | claim_eco_tile |
| ECO: cells added, removed, resized, moved; nets rerouted | held from the first ECO run | 0, 1, 64, 0; 377 | signoff_clean_1_2 |
| ECO: endpoints left worse than release 1.1 (over 0.1 ps, below the margins) | none | none | claim_eco_tile |
| Starved header (G6), both networks, both stages, every phase | within 538 and 540 cycles | at most 25 cycles | claim_rule |
| Throughput, uniform 1 to 3 flit packets, against release 1.1 | within 1% | +0.15%, -0.26% | claim_rule |
| Top setup, SS, every mode (sign-off) | 0 ps | +17.7 ps | signoff_clean_1_2 |
| Top hold, FF, every mode, shift included (sign-off) | 0 ps | +7.4 ps | signoff_clean_1_2 |
| Port registers from the mean clock arrival (sign-off) | 41.7 ps | 35.5 ps | scan_tree |
| Flat setup SS, hold FF, func | 0 ps | +6.9 ps, +8.7 ps (release 1.1: +6.9, +10.1) | signoff_clean_1_2 |
| Flat setup SS, hold FF, fabric_off and shift | 0 ps | fabric_off +11.5, +9.1 ps; shift +125.6, +8.7 ps | signoff_clean_1_2 |
| Flat core_clk insertion, skew, func and shift, SS | 650 ps, 120 ps | 431.8 ps, 64.3 ps | signoff_clean_1_2 |
| Flat core_clk insertion, skew, func and shift, TT | 650 ps, 120 ps | 345.6 ps, 55.9 ps | scan_tree (1.1) |
| Flat core_clk insertion, skew, func and shift, FF | 650 ps, 120 ps | 300.1 ps, 52.1 ps | signoff_clean_1_2 |
| SLVT share, whole block | at most 32% | 18.7% | signoff_clean_1_2 |
| Scan-only delay cells on the top's chains, early-to-mean links | none, 0 | 941 (3,151 before), 0 | scan_tree |
| Router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass at both levels | signoff_clean_1_2 |
| Static drop, tile, VDD_XB and VSS | 0.3% | 0.212%, 0.227% (request column), 0.224% (reply column) | signoff_clean_1_2 |
| Static drop, top, VDD, VDD_XB, VSS (sign-off, tile current at strip middles) | 2.1% | 1.47%, **3.68%**, **2.67%** (open, `tool:`) | signoff_clean_1_2 |
| Static drop, top, VDD_XB, VSS, ECO tile's own current at each contact (stand-in) | 2.1% | 1.85%, 1.32% | signoff_clean_1_2 |
| Drop at 1.25 x peak, VDD (top), VDD_XB and VSS (top map and tile; own arithmetic) | 3% | 1.83%, 2.54%, 1.87% | scan_tree, signoff_clean_1_2 |
| Power, TT, workload window | none | 179.2 mW (tiles 8 x 18.30 mW) | signoff_clean_1_2 |
| Mutants caught, tile | 85%, 70% control | 93.3%, 95% | signoff_clean_1_2 |
| Mutants caught, top | 85%, 70% control | 86.7%, 80% | signoff_clean_1_2 |
| Lines, branches covered, tile and top | 90% | 100%, 100%; 99.6%, 99.2% | signoff_clean_1_2 |
| Placed cells, block | nearest 330,000 | 370,483 (top 47,283, tile 40,400) | signoff_clean_1_2 |
| Equivalence of each final netlist with its RTL | proved | proved, both levels (the tile against the patched RTL) | signoff_clean_1_2 |
| Scan shift through every chain | all chains | 8 tile chains, 80 top ports | signoff_clean_1_2 |
| No unknown at a top register or output after power-up or outside the loss window | pass | pass, RTL and final netlist | signoff_clean_1_2 |
| Tile outputs reach the top only through clamps | every output | 5,072 of 5,072 | signoff_clean_1_2 |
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

Closed: specification and interface (DEPTH 3, the arbitration rules, the
claim rule of release 1.2 with its bound, the rail-loss window), the review
table with the findings on release 1.0 (G1 to G7), on release 1.1 (E5, E6)
and on the claim ECO (F1 to F5), the cycle model, the RTL (frozen, with the
ECO's patch), the testbench (mutants pass at both levels), constraints for
every mode, both levels routed to GDS with no router violation, the claim
ECO on the released tile (64 gates retargeted, one inverter removed, no cell
added or moved, no endpoint left worse than release 1.1; its abstract equals
release 1.1's), the starvation of G6 (the starve run passes on both networks
and at both stages, `make model` passes every size and finds the starved
header with the fix off), the ECO tile's whole sign-off and release run at
both columns' contacts (SIGNOFF PASS), every check of the top's whole run
with the ECO tile but the drop (setup, hold, electrical, clocks, drc, lvs,
routing, gatesim, crossings, levels, frozen, power, mutants, goals and the
constraint checks), the outline at 62% judged on the floorplans, the clamps
fixed at their tile pins, the tiles' power in the top's power and drop, the
bump map for the tiles' own current, which meets 2.1% with each tile's
current at each contact, flat timing in every mode, clock insertion and skew,
SLVT, equivalence (the ECO's edited and final netlists proved equal to the
patched RTL), scan shift, the strict power-domain and clamp simulations, the
clock-gating report, the hand-off views from the ECO's databases and their
check (`make release`, [doc/handoff.rst](doc/handoff.rst)) with a
stand-alone SDC for each level, mode and corner, the notes of releases 1.0,
1.1 and 1.2 with each release's commit
([doc/release_notes.rst](doc/release_notes.rst)), and `make signoff` on the
ECO, run end to end from a clean clone, with one own check's target mended
after it ([runs/signoff_clean_1_2.rst](runs/signoff_clean_1_2.rst)).

Open:

- The top's static drop at sign-off (VDD_XB 3.68%, VSS 2.67% against 2.1%),
  in [signoff/pending](signoff/pending) under `tool:`, for release 1.1's
  configuration and again for the ECO's
  (`pathein_xbar_claim:ir`). The sign-off command's solver ties each tile
  supply pin to one node at the middle of each strip and feeds the tile's
  whole current there. The own check that stands in, with each ECO tile's own
  current at each contact, reads 1.85% and 1.32% (`make eco-claim-ir-map`).
  Three grid attempts are named in the pending row. Only SIGNOFF PASS signs
  off, so the top is not signed off.
- `signoff run --release` passes at the tile and fails at the top on that
  drop alone, because a release allows nothing open
  ([runs/release_1_2.rst](runs/release_1_2.rst)).
- Listed weakness: at the tile's own ports, with two inputs sending 2-flit
  packets and credits returned in every cycle, a header never lacks credits,
  never claims and can wait without bound, under both release 1.1's and
  release 1.2's rule. The allocator model finds it in a size kept out of
  `make model`. The block's credit loops cannot return credits that fast,
  and a bench try in the block found no wait over 12 cycles
  ([runs/claim_rule.rst](runs/claim_rule.rst)).
- With the fix a sender's gap inside a packet can idle a claimed output
  (F1). This is allowed by the interface and counted apart in the bound;
  release 1.1 had the same case for a claim set as its input started a
  packet.
- The ECO routes only the changed nets, but the router moves neighbouring
  wires to make room: 377 nets changed wiring against 225 whose pins
  changed. Sign-off's hold at the tile reads 1.4 ps less (+10.05 ps) because
  the port budgets' reference register moved with the clock wires' load; no
  data path lost more than 0.1 ps ([runs/claim_eco_tile.rst](runs/claim_eco_tile.rst)).
- The placed block has 370,483 cells at the lowest allowed `DEPTH`, above the
  planned 330,000.
- Sign-off takes at most 12 bench runs, so its list runs the ECO's starve,
  gap and packet runs as one run (`test=claim`); `make eco-claim-bench` runs
  them apart.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs twelve branches side by side, each into its own log in `build/ci`
([runs/ci_time.rst](runs/ci_time.rst)): the sign-off command's lock, design,
bench and mutant checks at each level of release 1.1, and its lock, design
and bench checks on the two ECO configurations, the self-tests, the protocol
models, the four-state bench runs and the bench's listed misses of release
1.1 (`make bench-misses`), the throughput runs at DEPTH 3 and 8 and the
ECO's throughput against release 1.1, the flow of both levels through
detailed routing to GDS, the claim ECO on the rebuilt tile through detailed
routing with its own setup gate, its check of paths left worse and its
equivalence proofs, early sign-off of each placed level, the floorplan check
(the starting utilization on both floorplans), equivalence of both final
netlists, the measurements and flow gates (`make measure-ci`: flat timing
and clocks, SLVT, routed utilization, unconstrained endpoints, unmatched
constraints, unconnected supplies, unrouted nets, router violations and
slack) and the netlist simulations (`make netsim-ci`). The flat timing covers
func, fabric_off and shift at SS, TT and FF
([runs/flat_modes.rst](runs/flat_modes.rst)). Each own check has a self-test
that must fail on a bad input. A clean clone of e492a1c with an empty HOME
ran `.ci/run` in 23 minutes, every branch passing, and one of 5979a6d in 32
minutes with `make release` beside it ([runs/ci_time.rst](runs/ci_time.rst)).

`make THREADS=4 final-tile views-tile` and then `make THREADS=8 final-top`
build release 1.1's levels to GDS in `build/`, the counts at which the
recorded layouts were made, and `make THREADS=4 eco-claim-layout` applies the
claim ECO to them in `build/eco_claim` (a minute). `make signoff` builds all
of that, runs the whole sign-off of the ECO tile at both columns' contacts,
then of the top, and then the own checks on the ECO block. It exits 1 unless
every run ends in SIGNOFF PASS and every own check passes, and its last line
says whether the design is signed off. On a clean clone of 8d29b68 it ended
in SIGNOFF PASS at both tile configurations and SIGNOFF OPEN at the top on
the drop alone, and one own check, the clock-gating report, failed on a top
netlist that the ECO's target had not copied; 7bc102d mends the target, and
that check passed on the same clone at 7bc102d. A whole `make signoff` was
not repeated on 7bc102d ([runs/signoff_clean_1_2.rst](runs/signoff_clean_1_2.rst)).
`make handoff-sdc` writes the stand-alone SDC of each level, mode and corner
and compares each with the project's SDC on the routed layout.
`make release` builds the hand-off folder in `build/release` from committed
files and the ECO's databases, and `make data-flow-picture` draws the picture
above. `make model` runs the protocol models of the patched copy (needs the
Debian package rumur, which `.ci/run` installs; `make MODEL_SOURCE=model
model` runs release 1.1's) and `make cycle-model` the cycle model.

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
| `eco/` | the claim ECO: RTL, bench and model patches, netlist edit and layout stage |
| `scripts/` | CI targets and own checks |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration notes |
