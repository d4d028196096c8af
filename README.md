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

Figures come from the runs named, at commit 515fe6f (flow) with the RTL of
9c412c6. The top's figures come from a run on the tile views of the run
before the tile's last one. Flow figures are the flow's own reports at SS with extracted
parasitics, not sign-off's. The design is **not signed off**: no whole
`signoff` run has been made yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request throughput, workload, built DEPTH 4 | at least 8.8 flits/cycle | 9.02 | depth_choice |
| Reply throughput, workload, built DEPTH 4 | at least 8.8 flits/cycle | 9.10 | depth_choice |
| Throughput at DEPTH 8 | at least 8.8 | 10.07 / 10.06 | depth_choice |
| Throughput at DEPTH 3 | at least 6.4 | 7.17 / 7.13 | depth_choice |
| Cells placed, whole block | about 330,000 | 366,709 (380,514 routed) | flow_depth4 |
| Tile setup WNS, SS, routed | 0 ps | -30.3 ps (TNS -734.5) | flow_depth4 |
| Tile hold, FF, routed | 0 ps | +9.3 ps | flow_depth4 |
| Top setup WNS, SS, routed | 0 ps | -20.7 ps (TNS -110) | flow_depth4 |
| Top hold, FF, routed | 0 ps | +4.8 ps | flow_depth4 |
| Outline | 1.5:1 | 361.5 x 241.1 um | flow_depth4 |
| SLVT share | at most 32% | 23.3% (own arithmetic) | flow_depth4 |
| Router DRC, tile / top | 0 | 0 / 3 | flow_depth4 |
| Insertion delay, skew (flat) | 650 ps, 120 ps | not measured flat | |
| Static IR drop | 0.3% tile, 2.1% top | not run | |
| Mutants caught, tile | 85% | 60% | mutants_first_draw |
| Mutants caught, top | 85%, 70% control | 73%, 65% | mutants_first_draw |

## Status

Closed: specification and interface, the review table, the cycle model and the
two protocol models (`make model`), full RTL of both levels, the testbench (11
runs, all passing at both levels), constraints for every mode, both levels
placed on the designed floorplan and routed to GDS, early sign-off of both
placed levels (SIGNOFF PARTIAL).

Open: the mutant scores at both levels (rows in
[signoff/pending](signoff/pending), the only items CI judges that miss), the
setup slack after routing at both levels,
three router violations at the top, flat clock and timing checks, the
power-domain simulation and clamp check, scan shift simulation, IR drop, the
whole `signoff` run at each level, equivalence and the hand-off views.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the flow of both levels, early sign-off of each placed level, the
floorplan check and the throughput runs at DEPTH 3 and 8. `make final-top`
builds both levels to GDS in `build/`, `make model` runs the protocol models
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
