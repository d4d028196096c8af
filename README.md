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

Release 1.4 mends three faults of the RTL, an APB access outstanding at a
core reset, a header that could wait without bound at `DEPTH` 8 and 10 and at
the tile's own ports, and an egress flit output that changed with its valid
low at a core reset, and the drop stand-in's power of the top's own cells.
Both levels are built once more with all of them. Each release's commit and
the way to build it are in [doc/release_notes.rst](doc/release_notes.rst):
release 1.0 is 173ce9a, 1.1 is 1aa64ea, 1.2 is e885213, 1.3 is 6a05d93 and
1.4 is 87beeb7, and `git checkout COMMIT` followed by `make release`
builds each from its own files. The claim ECO of release 1.2 runs at
e885213, whose `eco/claim` holds its scripts and patches. Later releases
carry the claim rule in the source and need no ECO.

## Targets and results

Neither level is signed off. `make signoff` on a clean clone ran the whole
sign-off of the tile at both columns' contacts and of the top at the release
bars, where an open item fails ([runs/signoff_clean_1_4.rst](runs/signoff_clean_1_4.rst)).
Every item that failed stands in [signoff/pending](signoff/pending). Figures
come from that run unless another run is named; sign-off figures are
sign-off's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request, reply throughput at DEPTH 3, workload run (every input offers a single-flit packet every cycle) | at least 6.4 flits/cycle | 7.171, 7.128 | signoff_clean_1_4 |
| Request, reply throughput at DEPTH 3, packets run (packets of 1 to 3 flits, uniform lengths and destinations, sinks always taking) | at least 6.4 flits/cycle | **4.19, 4.136** (open; bench's own run 4.187, 4.197) | signoff_clean_1_4, repairs_1_4 |
| Request, reply throughput at DEPTH 8, workload and packets runs | 8.8 flits/cycle | 10.067, 10.056; 10.531, 10.709 | repairs_1_4 (CI repeats them) |
| APB access at a core reset, 42 offsets, reads, writes | `apb_pslverr` or its own response | pass (33 failures before) | repairs_1_4 |
| Egress flit output in the first flush cycle, both networks | last flit sent | pass (12 failures before) | repairs_1_4 |
| Header wait, block at DEPTH 8 and 10, tile at DEPTH 3 to 10 | 560, 561 cycles | 41, 41; 36 cycles (2,408 and 803 before) | repairs_1_4 |
| Tile power, TT workload | at most 16.47 mW | **17.87 mW** (open) | signoff_clean_1_4 |
| Top's own cells, TT workload | at most 32.8 mW | 29.76 mW | signoff_clean_1_4 |
| Block power, TT workload | at most 164.6 mW | **172.75 mW** (open) | signoff_clean_1_4 |
| Tile idle power, regs run 7600 to 7920 ns | at most 3.35 mW (half of 6.70) | **5.29 mW** (open) | signoff_clean_1_4 |
| Top's own cells, idle | at most 5.72 mW | 4.47 mW | signoff_clean_1_4 |
| Flops behind a gate, tile, top, block | clock gating throughout | 56.8%, 94.9%, 65.3% (unchanged) | signoff_clean_1_4 |
| Gate enables proved or their own load condition | every gate | 54 gates, proved against release 1.2's RTL with the repairs | signoff_clean_1_4 |
| Gate enables at 1 in every reset cycle | every gated bank with a reset | 211 of 211 | signoff_clean_1_4 |
| Die, top and tile, aspect of the top | at most 81,600 um2 and 7,890 um2, 1.5:1 | 349.8 x 233.3 um, 157.0 x 50.2 um (unchanged) | signoff_clean_1_4 |
| Tile setup, hold (sign-off) | 0 ps | +15.3, +10.7 ps | signoff_clean_1_4 |
| Top setup, hold, every mode (sign-off, SS and FF) | 0 ps | +5.5, +9.4 ps | signoff_clean_1_4 |
| Port registers from the mean clock arrival (top, sign-off) | 41.7 ps | 35.8 ps | signoff_clean_1_4 |
| Flat setup SS, hold FF, func, fabric_off, shift | 0 ps | +8.3, +8.8 ps at worst | signoff_clean_1_4 |
| Flat core_clk insertion, skew, SS, TT, FF | 650 ps, 120 ps | 477.2, 74.9 ps at worst (SS) | signoff_clean_1_4 |
| SLVT share, block | at most 32% | 17.4% | signoff_clean_1_4 |
| Router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass at both levels | signoff_clean_1_4 |
| Static drop, tile, VDD_XB and VSS | 0.3% | VDD_XB 0.294%; VSS **0.332%** request column, **0.317%** reply column (open) | signoff_clean_1_4 |
| Static drop, top, VDD, VDD_XB, VSS (sign-off) | 2.1% | 1.34%; **3.59%**, **2.60%** (open, `tool:`) | signoff_clean_1_4 |
| Static drop, top, with each tile's own current map, at 1.0 times the power; at 1.25 times with the tile's own drop | 2.1%; 3% | VDD_XB 1.74%, VSS 1.19%; 2.55%, 1.90% | repairs_1_4 |
| Mutants caught, tile and top | 85%, 70% control | 93.3%, 95%; **80%**, 70% (open) | signoff_clean_1_4 |
| Placed cells, block | nearest 330,000 | 368,364 (top 46,332, tile 40,254) | signoff_clean_1_4 |
| Equivalence of each final netlist with its RTL | proved | proved, both levels | signoff_clean_1_4 |
| Scan shift through every chain, four-state power-up and loss, clamps | pass | pass on the final netlists | signoff_clean_1_4 |

## RTL freeze

The RTL is frozen at 87beeb7 at `DEPTH` 3: release 1.3's RTL with
the APB response kept through a core reset, the claim of a header whose input
is inside a packet, and the egress and link flit banks held in the first
flush cycle. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.

The outline, pins and pin order, rows and channels, power grid and bump map
are release 1.2's, and the tile's LEF is unchanged: a tile of 157.0 x 50.2 um
in a block of 349.8 x 233.3 um ([doc/plan.rst](doc/plan.rst), section
Outline and channels). The top's routed repair clocks each second-stage tile
two buffers later, so that the link stages' paths into its inputs meet setup
at sign-off.

## Status

Closed: specification and interface, the review table, the three RTL repairs
(each with a run that fails on a copy without it: `make bench-core-reset`,
`make bench-starve-depth` and their self-tests), the drop stand-in's power
of the top's own cells (it stops on a missing or non-positive figure), the
cycle and protocol models with the new claim rule, the gate enable proof and
the reset watch, both levels routed to GDS with no router violation, DRC and
LVS, setup and hold in every mode and corner at both levels, flat and by
level, insertion, skew and port skew, SLVT, the top's own power at the
workload and at idle, the record of both levels' figures from whole runs,
the own checks (the power-up and loss simulations after their watch list was
mended, run again in the same clone), `make signoff` end to end on a
clean clone at the release bars for all three configurations, and `make
release` on a clean clone, which rebuilt both layouts byte for byte and
passed every hand-off check
([runs/release_1_4.rst](runs/release_1_4.rst)). CI's `.ci/run` passed on
the landing of ad5d13d (35 min).

Open:

- Throughput on packets of 1 to 3 flits at `DEPTH` 3, 4.19 and 4.136 flits a
  cycle against 6.4. A header needs the credits for its whole packet, so a
  3-flit packet waits until the 3-entry buffer downstream is empty. No change
  of the RTL or of the flow control has been tried
  ([runs/repairs_1_4.rst](runs/repairs_1_4.rst)).
- The tile's power on the workload, 17.87 mW against the goal of 16.47 mW,
  after three attempts in release 1.3 (gating, the tree's leaf clusters,
  power recovery by sizing; [runs/gating_1_3.rst](runs/gating_1_3.rst)), and
  with it the block's goal of 164.6 mW (172.75 mW) and the top's `levels`
  item.
- The tile's idle power, 5.29 mW against half of release 1.2's 6.70 mW.
  The age compares, the queue heads and the priority matrices stay ungated.
- The tile's own VSS drop, 0.332% and 0.317% against 0.3% at a cell on the
  tile's east edge, beyond the last VSS contact column of the top's straps.
  Not mended.
- The top's drop at sign-off (`tool:`), as in earlier releases: sign-off's
  solver feeds each tile at its strip middles. A run of its own with
  sign-off 1.6d after the release gave the same figures. With each tile's
  own current map the top meets its share (`make ir-tile-map-table`).
- The top's mutants, 80% against 85%. Each of the six survivors is argued,
  not proved, unreachable at the block's ports in functional operation
  ([runs/mutants_top.rst](runs/mutants_top.rst)). If the arguments hold, no
  test at the block's ports can catch them.
- The placed block has 368,364 cells at the lowest allowed `DEPTH`, above the
  planned 330,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs ten branches side by side, each into its own log in `build/ci`
([runs/ci_time.rst](runs/ci_time.rst)): the sign-off command's lock, design,
bench, mutant and coverage checks at each level, the self-tests, the protocol
models, the four-state bench runs with the gate enables in reset, the bench
against release 1.2's figures, the gate enable proof, the starve and gap runs
on broken copies, the core reset and starved header runs with their runs on
broken copies, the workload and packets throughput runs at DEPTH 3 and 8 (the
packets run at DEPTH 3 passes only while its miss is listed), the flow of both
levels through detailed routing to GDS, the gate judgement on both levels'
first trees, early sign-off of each placed level, the floorplan check,
equivalence of both final netlists, the measurements and flow gates
(`make measure-ci`: flat timing in every mode and clocks, SLVT, routed
utilization, unconstrained endpoints, unmatched constraints, unconnected
supplies, unrouted nets, router violations and slack) and the netlist
simulations (`make netsim-ci`). Each own check has a self-test that must fail
on a bad input. A clean clone of e492a1c (release 1.2) ran `.ci/run` in 23
minutes. For release 1.4, `.ci/run` was not run on a clean clone. Its
new and changed targets ran one by one ([runs/ci_time.rst](runs/ci_time.rst)).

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
Python module (GDS and the data-flow picture), Python 3, `patch` (the enable
proof's reference) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench, the core reset and starved header benches, the gate-enable watch, the power dump, models of two kit cells |
| `model/` | cycle model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts |
| `upf/` | power intent of the two rails |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI targets, own checks, the enable proof and the power measurements |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration and hand-off notes |
