# Pathein-XBAR

Pathein-XBAR is the GPU's memory crossbar between 16 shader clusters and 16 L2
slices, on ASAP7 at 1.2 GHz. It has two independent two-stage networks, one for
requests and one for replies, each of four copies of one hardened 8x8 switch
tile (`xb_tile`). The tiles sit on the switched rail VDD_XB. The top level
(`pathein_xbar`) stays on the always-on rail VDD and holds the edge registers
with age stamping, two-stage link pipelines, the isolation clamps on every tile
output, the fabric power controller and the APB register block.

![Routed top level](runs/pathein_xbar_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review findings and their covering
tests are in [doc/design_review.rst](doc/design_review.rst), and integration
notes are in [doc/integration.rst](doc/integration.rst). The tile buffer depth
is 4 ([runs/depth_choice.rst](runs/depth_choice.rst)).

## Targets and results

The tile is signed off: its whole `signoff` run passed
([runs/signoff_tile_pass.rst](runs/signoff_tile_pass.rst)). The top is **not
signed off**: its first whole run failed on setup and shift hold slack, clamp
input slews, IR drop, unlisted clock-domain crossings and the levels check
([runs/signoff_top_first.rst](runs/signoff_top_first.rst)).

Figures come from the runs named. The RTL is that of 7241663 at both levels,
the tile's layout comes from the flow of 59785a6 and the top's from the flow
of e5f30c1, with the tile at 4 threads and the top at 8. Sign-off figures are
sign-off's own. The own checks' figures (`make measure-ci`, `netsim-ci`,
`equiv-ci`) were run on the same layouts at e5f30c1 with the scripts of
12ffdd5 ([runs/own_checks_first.rst](runs/own_checks_first.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request, reply throughput, workload, DEPTH 4 | at least 8.8 flits/cycle | 9.02, 9.10 | signoff_tile_pass |
| Throughput at DEPTH 8, DEPTH 3 | 8.8, 6.4 | 10.07 / 10.06, 7.17 / 7.13 | depth_choice |
| Tile setup, hold (sign-off, every corner) | 0 ps | +14.1 ps, +13.2 ps | signoff_tile_pass |
| Top setup (sign-off, func, SS) | 0 ps | -31.8 ps, 32 endpoints | signoff_top_first |
| Top hold (sign-off, shift) | 0 ps | -47.3 ps, 6 endpoints | signoff_top_first |
| Flat setup SS, hold FF, func | 0 ps | -25.0 ps, +9.7 ps | own_checks_first |
| Flat insertion, skew, core_clk, SS | 650 ps, 120 ps | 414.1 ps, 43.9 ps | own_checks_first |
| Flat insertion, skew, core_clk, FF | 650 ps, 120 ps | 281.4 ps, 40.1 ps | own_checks_first |
| SLVT share, whole block | at most 32% | 22.9% | own_checks_first |
| Utilization, tile and top, routed | 62% start | 69.0%, 52.8% | own_checks_first |
| Router DRC, tile and top | 0 | 0, 0 | own_checks_first |
| Static IR drop, tile | 0.3% | 0.234% VDD_XB | signoff_tile_pass |
| Static IR drop, top, VDD and VSS | 2.1% | 8.96%, 8.31% (pin shapes as sources) | signoff_top_first |
| Mutants caught, tile | 85%, 70% control | 96.7%, 95% | signoff_tile_pass |
| Mutants caught, top | 85%, 70% control | 80%, 75% | signoff_top_first |
| Lines, branches covered, tile and top | 90% | 100%, 100%; 99.6%, 99.2% | signoff_tile_pass, signoff_top_first |
| Equivalence of each final netlist with its RTL | proved | proved, both levels | own_checks_first |
| Scan shift through every chain, both levels | all chains | 8 tile chains, 80 top ports | own_checks_first |
| Tile outputs reach the top only through clamps | every output | 5,072 of 5,072 | own_checks_first |
| No unknown from a powered-off fabric, traffic after power-up | pass | pass | own_checks_first |

## RTL freeze

The RTL is frozen at commit 7241663, the last change to `rtl/` (the tile
registers `route_stage`, because all ten worst routed tile paths started
there). After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.

At 62% utilization the tile's 6,097.3 um2 of cells (signoff_tile_pass) need a
core of 9,834 um2, that is 187.7 x 52.4 um at the present row count, in a die
of 189.9 x 54.5 um. With eight such tiles, the top's 6,678 um2 of cells at 62%
and the present channels and halos, the block's die comes to about
390 x 260 um at 1.5:1 (own arithmetic on the figures of own_checks_first).

## Status

Closed: specification and interface, the review table, the cycle and protocol
models, full RTL of both levels (frozen), the testbench (11 runs at both
levels, four-state runs too), constraints for every mode, both levels routed
to GDS with no router violation, the tile's whole sign-off (SIGNOFF PASS),
the top's drc, lvs, gatesim, power, clocks and constraint checks,
equivalence of both final netlists in CI, flat timing and flat clock
measurement, SLVT and utilization scripts, scan shift, power-domain, clamp and
reset simulations of the final netlists.

Open, each with a row in [signoff/pending](signoff/pending) where CI judges
it:

- The top's setup slack (-31.8 ps at sign-off, -23.7 ps in the flow,
  -25.0 ps flat). The clamps and tile output nets are now kept out of repair,
  so the clamps must be placed at their tile pins.
- The top's shift-mode hold (-47.3 ps from `scan_in[64]`) and the slews at the
  scan clamps' inputs (up to 428 ps against 320 ps).
- The top's crossings entries were added after its whole run; a crossings
  run alone passes (11 of 11). The whole top run must be repeated.
- The top's IR drop (8.96% on VDD against 2.1%), with the M9 pin shapes as
  the only sources. The bumps are not yet given to sign-off as sources.
- The levels check: the tile's GDS was streamed again after its passing run
  with a new time stamp. The stream now writes none, and the tile's whole run
  must be repeated.
- The top mutant score (80% against 85%). This draw can reach 25 of 30 at most.
- Utilization: the tile ends at 69.0% and the top at 55.7% once placed,
  against 62% +/- 6.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels and the four-state bench runs, and beside them the flow of both levels
through detailed routing to GDS, early sign-off of each placed level, the
floorplan check, equivalence of both final netlists, the measurements and flow
gates (`make measure-ci`: flat timing and clocks, SLVT, utilization,
unconstrained endpoints, unmatched constraints, unconnected supplies, unrouted
nets, router violations and slack), the netlist simulations (`make
netsim-ci`) and the throughput runs at DEPTH 3 and 8. Each own check has a
self-test that must fail on a bad input. `make THREADS=4 final-tile
views-tile` and then `make THREADS=8 final-top` build both levels to GDS in
`build/`, the counts at which the recorded layouts were made; `make model` runs the protocol models
(needs the Debian package rumur) and `make cycle-model` the cycle model.

Required tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (pictures and checks), KLayout (GDS), Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
