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
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst). The tile buffer depth is 3
([runs/depth_choice.rst](runs/depth_choice.rst)).

Release 1.3 folds release 1.2's claim fix into the source and recovers power
by clock gating without changing what any register holds in any cycle
(*Pathein-XBAR design specification*, section Release 1.3). Both levels are
built again from the new RTL. Each release's commit and the way to build it
are in [doc/release_notes.rst](doc/release_notes.rst): release 1.0 is
173ce9a, 1.1 is 1aa64ea, 1.2 is e885213 and 1.3 is 6a05d93, and
`git checkout COMMIT` followed by `make release` builds each from its own
files.

## Targets and results

Neither level is signed off. `make signoff` on a clean clone of 6a05d93 ran
the whole sign-off of the tile at both columns' contacts and of the top at
the release bars, where an open item fails
([runs/signoff_clean_1_3.rst](runs/signoff_clean_1_3.rst)). The tile failed
on its power goal and its own drop alone, and the top on its drop (the
`tool:` row of earlier releases), its power goal, the tile's runs, the
record of its power, its mutants and a pending row that had nothing left to
cover (its port skew passed). Every failing item now stands in
[signoff/pending](signoff/pending). Figures come from that run unless another
run is named; sign-off figures are sign-off's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Every bench run's cycles and figures against release 1.2 | equal | equal in all 14 runs | gating_1_3 |
| Request, reply throughput, workload, DEPTH 3 | at least 6.4 flits/cycle | 7.171, 7.128 | signoff_clean_1_3 |
| Throughput at DEPTH 8 | 8.8 | 10.07, 10.06 | depth_choice (CI repeats it) |
| Tile power, TT workload | at most 16.47 mW | **17.63 mW** (open; release 1.2 18.30) | signoff_clean_1_3 |
| Top's own cells, TT workload | at most 32.8 mW | 32.19 mW | signoff_clean_1_3 |
| Block power, TT workload | at most 164.6 mW | **173.21 mW** (open) | signoff_clean_1_3 |
| Tile idle power, regs run 7600 to 7920 ns | at most 3.35 mW (half of 6.70) | **5.22 mW** (open) | gating_1_3 |
| Top's own cells, idle | at most 5.72 mW | 4.95 mW | gating_1_3 |
| Flops behind a gate, tile, top, block | clock gating throughout | 56.8%, 94.9%, 65.3% (release 1.2: 38.3%, 91.0%, 50.2%) | gating_1_3 |
| Gate enables proved or their own load condition | every new gate | 54 gates | gating_1_3 |
| Gate enables at 1 in every reset cycle | every gated bank with a reset | 212 of 212 | gating_1_3 |
| New gates on the first tree, enable and bank paths | setup, hold >= 0 | 42 tile, 12 top, tightest +35.0 ps | gating_1_3 |
| Die, top and tile, aspect of the top | at most 81,600 um2 and 7,890 um2, 1.5:1 | 349.8 x 233.3 um, 157.0 x 50.2 um (unchanged) | signoff_clean_1_3 |
| Tile setup, hold: sign-off, own gate, final report | 0 ps | +4.4, +10.7; +3.9, +14.0; +5.0, +14.0 ps | signoff_clean_1_3 |
| Top setup, hold, every mode (sign-off, SS and FF) | 0 ps | +2.0, +6.3 ps | signoff_clean_1_3 |
| Port registers from the mean clock arrival (top, sign-off) | 41.7 ps | 34.5 ps | signoff_clean_1_3 |
| Flat setup SS, hold FF, func, fabric_off, shift | 0 ps | +6.5, +4.2 ps at worst | signoff_clean_1_3 |
| Flat core_clk insertion, skew, SS, TT, FF | 650 ps, 120 ps | 410.1, 63.6 ps at worst (SS) | signoff_clean_1_3 |
| SLVT share, block | at most 32% | 16.4% | signoff_clean_1_3 |
| Router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass at both levels | signoff_clean_1_3 |
| Static drop, tile, VDD_XB | 0.3% | **0.307%** (open) at the request column | signoff_clean_1_3 |
| Static drop, top, VDD, VDD_XB, VSS (sign-off) | 2.1% | VDD_XB **3.54%**, VSS **2.58%** (open, `tool:`) | signoff_clean_1_3 |
| Mutants caught, tile and top | 85%, 70% control | 93.3%, 95%; **83.3%**, 70% (open) | signoff_clean_1_3 |
| Placed cells, block | nearest 330,000 | 371,169 (top 47,433, tile 40,467) | signoff_clean_1_3 |
| Equivalence of each final netlist with its RTL | proved | proved, both levels | signoff_clean_1_3 |
| Scan shift through every chain, four-state power-up and loss, clamps | pass | pass on the final netlists | signoff_clean_1_3 |

## RTL freeze

The RTL is frozen at 6a05d93: the claim fix in the allocator and the clock
gates of release 1.3 at `DEPTH` 3. The bench is release 1.2's, unchanged,
and every run gives release 1.2's cycle counts and figures
(`make bench-figures`). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test.

The outline, pins and pin order, rows and channels, power grid and bump map
are release 1.2's, and the tile's LEF is unchanged: a tile of 157.0 x 50.2 um
in a block of 349.8 x 233.3 um ([doc/plan.rst](doc/plan.rst), section
Outline and channels).

## Status

Closed: specification and interface, the review table with H1 to H4 and P1
to P5, the claim fix in the source (the starve, gap and packet runs pass, and
fail on copies with release 1.1's rule and with a claim that never ends), the
cycle and protocol models, the RTL with its gates (the enable proof against
release 1.2's RTL, the reset watch, release 1.2's bench figures), the
reference build closed before any gate (the tile's output hold registers
clocked one buffer later, so that sign-off, the own gate and the final report
all read positive setup), the gate judgement on the first tree at both
levels, both levels routed to GDS with no router violation, DRC and LVS,
setup and hold in every mode and corner at both levels, flat and by level,
insertion, skew and port skew, SLVT, every own check of release 1.2 again
(scan shift, the four-state runs, the power-off and clamp simulations, the
hand-off SDC), the clock-gating report, the top's own power at the workload
and at idle, and `make signoff` end to end on a clean clone of the release
commit at the release bars for all three configurations.

Open:

- The tile's power on the workload, 17.63 mW against the goal of
  16.47 mW, after three attempts (gating, the tree's leaf clusters, power
  recovery by sizing; [runs/gating_1_3.rst](runs/gating_1_3.rst)). The
  workload keeps most gated banks loaded in most cycles, so the tile, and
  with it the block's goal of 164.6 mW (173.21 mW) and the top's `levels`
  item, stay open.
- The tile's idle power, 5.22 mW against half of release 1.2's 6.70 mW. The
  age compares stay ungated (finding P1), and so do the queue heads and the
  priority matrices: the first locked unknown values in four-state netlist
  simulation, the second missed its enables' setup on the first tree.
- The tile's own drop, 0.307% against 0.3% at the clock root buffer, at both
  columns' contacts (release 1.2 read 0.212%). Not yet mended.
- The top's drop at sign-off (`tool:`), as in earlier releases, with the
  tiles' own current maps as stand-in (`make ir-tile-map`).
- The top's mutants, 83.3% against 85%: the RTL changes moved the draw, and
  five survivors in tile and link logic wait for sharper tests in a new file.
- The top's recorded power holds its own cells alone (32.19 mW), because the
  `--record` runs could not be release runs and had no whole tile run beside
  them.
- `.ci/run` was not run on a clean clone of this release; its targets ran
  one by one ([runs/ci_time.rst](runs/ci_time.rst)).
- Listed weakness: at the tile's own ports, two inputs that send 2-flit
  packets with credits returned in every cycle can starve a header without
  bound. The block's credit loops cannot return credits that fast
  ([runs/claim_rule.rst](runs/claim_rule.rst)).
- The placed block has 371,169 cells at the lowest allowed `DEPTH`, above the
  planned 330,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs ten branches side by side, each into its own log in `build/ci`
([runs/ci_time.rst](runs/ci_time.rst)): the sign-off command's lock, design,
bench, mutant and coverage checks at each level, the self-tests, the protocol
models, the four-state bench runs with the gate enables in reset, the bench
against release 1.2's figures, the gate enable proof, the starve and gap runs
on broken copies, the throughput runs at DEPTH 3 and 8, the flow of both
levels through detailed routing to GDS, the gate judgement on both levels'
first trees, early sign-off of each placed level, the floorplan check,
equivalence of both final netlists, the measurements and flow gates
(`make measure-ci`: flat timing in every mode and clocks, SLVT, routed
utilization, unconstrained endpoints, unmatched constraints, unconnected
supplies, unrouted nets, router violations and slack) and the netlist
simulations (`make netsim-ci`). Each own check has a self-test that must fail
on a bad input. A clean clone of e492a1c (release 1.2) ran `.ci/run` in 23
minutes; release 1.3's targets ran one by one ([runs/ci_time.rst](runs/ci_time.rst)).

`make THREADS=4 final-tile views-tile` and then `make THREADS=8 final-top`
build both levels to GDS in `build/`, the counts at which the recorded
layouts were made. `make signoff` builds them, runs the whole sign-off of the
tile at both columns' contacts, then of the top, and then the own checks. It
exits 1 unless every run ends in SIGNOFF PASS and every own check passes, and
its last line says whether the design is signed off; `SIGNOFF_RELEASE_CONFIGS`
names configurations to run at the release bars. `make power` measures power
by group and unit, the enable duty of every bank and the idle power, and
`make power-idle-targets` holds the idle power to its targets.
`make handoff-sdc` writes the stand-alone SDC of each level, mode and corner
and compares each with the project's SDC on the routed layout. `make release`
builds the hand-off folder in `build/release` from committed files, and
`make data-flow-picture` draws the picture above. `make model` runs the
protocol models (needs the Debian package rumur, which `.ci/run` installs)
and `make cycle-model` the cycle model.

Required tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/README.rst](tools/README.rst),
Verilator, Yosys (the enable proof and the RTL register list of the power
simulation), OpenROAD (pictures, checks and the idle power), KLayout and its
Python module (GDS and the data-flow picture), Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench, the gate-enable watch, the power dump, models of two kit cells |
| `model/` | cycle model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts |
| `upf/` | power intent of the two rails |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI targets, own checks, the enable proof and the power measurements |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration and hand-off notes |
