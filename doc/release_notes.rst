Pathein-XBAR release notes
==========================

Each release is one commit of the main line. A clone of the main line has no
tags, so the commits are named here, and a release is built from its commit:

=======  =======  ============================================
Release  Commit   Build
=======  =======  ============================================
1.0      173ce9a  ``git checkout 173ce9a``, then ``make release``
1.1      1aa64ea  ``git checkout 1aa64ea``, then ``make release``
1.2      e885213  ``git checkout e885213``, then ``make release``
1.3      6a05d93  ``git checkout 6a05d93``, then ``make release``
1.4      87beeb7  ``git checkout 87beeb7``, then ``make release``
=======  =======  ============================================

``make release`` stops on uncommitted changes, rebuilds every layout from the
committed files at the thread counts of record and writes the hand-off folder
to ``build/release``. ``make signoff`` rebuilds the same layouts and runs the
whole sign-off and the own checks. Release 1.2 builds release 1.1's layouts
first and applies the claim ECO to them, so its commit also rebuilds release
1.1's databases (``build/xb_tile`` and ``build/pathein_xbar``). From release
1.3 on the claim fix is part of the source and the ECO stage is gone.

Release 1.4
-----------

Release 1.4 is commit 87beeb7: release 1.3 with three repairs of the RTL and
one of the drop stand-in, and both levels built once more with all of them
(run records *Repairs of release 1.4* and *Release 1.4 sign-off*).

- An APB access outstanding at a core reset completes with ``apb_pslverr``
  and read data 0, or with its own response if the core side executed it
  before the reset reached it. The bridge's response registers load only
  where the acknowledge rises and keep their value across a core reset.
- The oldest header that waits for a free output claims it also while its
  own input is inside a packet, so that a header no longer waits without
  bound at ``DEPTH`` 8 and 10 or at the tile's own ports.
- The flit banks of the egress edges and link stages load no flit whose
  valid the flush drops, so an egress flit output holds the last flit sent
  until the clamps of its tile close.
- The drop stand-ins give the top's own cells sign-off's own power figure of
  the top's whole run and stop on a missing or non-positive figure.
- The top's routed repair clocks each second-stage tile two buffers later.
- The specification's throughput target also holds for the packets run, and
  is missed at ``DEPTH`` 3 (listed).

Neither level is signed off. The tile misses its power goal and its own VSS
drop, and the top is open on its drop (``tool:``), its power goal, its
mutants, the packets throughput and the tile's runs.

Sign-off
~~~~~~~~

``make signoff`` on a clean clone, at the release bars for every
configuration (run signoff_clean_1_4):

====================  =====================  ======================  ===============================
Run                   Tile (request column)  Tile (reply column)     Top
====================  =====================  ======================  ===============================
Verdict               SIGNOFF FAIL           SIGNOFF FAIL            SIGNOFF FAIL
Failed items          goals (power), ir      goals (power), ir       ir (``tool:``), goals (power,
                      (VSS 0.332%)           (VSS 0.317%)            packets throughput), levels,
                                                                     mutants (80%)
====================  =====================  ======================  ===============================

Every failed item is on the pending list of the run, so a run without the
release bars reads OPEN on all of them.

``make release`` on a clean clone of 8f96a53, which changes only documents
against 87beeb7, rebuilt both layouts byte for byte and passed every
hand-off check (run release_1_4).

Figures
~~~~~~~

==========================================  ===========  ===========
Figure                                      Release 1.3  Release 1.4
==========================================  ===========  ===========
Tile, workload (mW)                         17.63        17.87
Tile, clock network, registers,             2.69, 5.09,  2.75, 5.22,
combinational (mW)                          9.85         9.90
Top's own cells, workload (mW)              32.19        29.76
Block, workload (mW)                        173.21       172.75
Tile, idle (mW)                             5.22         5.29
Top's own cells, idle (mW)                  4.95         4.47
Tile setup, hold (sign-off, ps)             +4.4, +10.7  +15.3, +10.7
Top setup, hold (sign-off, top only, ps)    +2.0, +6.3   +5.5, +9.4
Flat setup SS, hold FF, func (ps)           +6.5, +4.2   +8.3, +8.8
core_clk insertion, skew, SS (ps)           410.1, 63.6  477.2, 74.9
SLVT share, block                           16.4%        17.4%
Tile drop, request column, VDD_XB, VSS      0.307%,      within,
                                            within       0.332%
Placed cells, tile and top                  40,467,      40,254,
                                            47,433       46,332
Mutants caught, top                         83.3%        80%
==========================================  ===========  ===========

Open
~~~~

- The packets throughput at ``DEPTH`` 3 (4.19 and 4.136 against 6.4).
- The tile's power goal, and with it the block's goal and the top's
  ``levels`` item (``signoff/pending``).
- The tile's idle power against half of release 1.2's.
- The tile's own VSS drop at its east edge (0.332% against 0.3%).
- The top's drop at sign-off (``tool:``), and its mutants (80% against 85%),
  whose six survivors are each argued unreachable at the block's ports in
  functional operation (run mutants_top).
- The placed size above 330,000 cells.

Release 1.3
-----------

Release 1.3 is commit 6a05d93: the claim fix folded into the source, and
clock gating that recovers power without changing what any register holds in
any cycle (*Pathein-XBAR design specification*, section Release 1.3). Both
levels are built again from the new RTL with the outline, pins, rows, grid
and bump map of release 1.2, and the tile's LEF is unchanged.

Neither level is signed off. The tile misses its power goal after three
attempts and its own drop by 0.007 points, and the top is open on the drop
(``tool:``), its power goal, its mutants and the tile's runs.

Sign-off
~~~~~~~~

``make signoff`` on a clean clone of 6a05d93, at the release bars for every
configuration (runs signoff_clean_1_3):

====================  =====================  ======================  ===============================
Run                   Tile (request column)  Tile (reply column)     Top
====================  =====================  ======================  ===============================
Verdict               SIGNOFF FAIL           SIGNOFF FAIL            SIGNOFF FAIL
Failed items          goals (power), ir      goals (power), ir       ir (``tool:``), goals (power),
                      (0.307%)               (0.307%)                levels, record (power), mutants
                                                                     (83.3%), a stale pending row
Time                  11 min                 11 min                  20 min
====================  =====================  ======================  ===============================

Every failed item but the top's mutants and its stale port skew row was on
the pending list of the run, so a run without the release bars reads OPEN on
them; ``signoff/pending`` after the release lists the rest.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The claim fix is in ``rtl/``, the models and the bench. The ECO stage, its
  patches and its three configurations have left the main line. The starve
  and gap runs fail on copies with release 1.1's rule and with a claim that
  never ends.
- The tile's output hold registers are clocked one buffer later after the
  tree: the reference build read -2.0 ps in the final report on
  ``out_credit`` to ``held`` (H3, run reference_1_3).
- Clock gates on the tile's counters, queue tails, read and output selects,
  claim owners and read data, and on the top's read data copies and the
  bridge and APB registers (H4). The queue heads and the priority matrices
  were gated and taken back (run gating_1_3).
- New checks: the enable proof against release 1.2's RTL, the reset watch of
  the gate enables (P2), release 1.2's bench figures, the gate judgement on
  the first tree (P3), the idle power and its targets, each with a self-test.
- The APB chain takes every flop whose gate hangs on ``apb_clk``, and no
  chain ends on a flop that launches a crossing. Each bare output of the top
  gets a buffer for its port alone.
- The flat timing counts only unannotated drivers of loaded nets.
- ``make signoff`` runs the reply column too and can run configurations at
  the release bars.

Power
~~~~~

Power at TT over the workload window is sign-off's (release 1.2's whole runs,
the reference's ``--only`` runs, release 1.3's ``--record`` runs). Idle power
is ``make power-idle`` over the ``regs`` run from 7600 to 7920 ns, on release
1.2's databases and on release 1.3's. The top's own cells exclude the tiles.

==========================================  ===========  ===========  ===========
Figure                                      Release 1.2  Reference    Release 1.3
==========================================  ===========  ===========  ===========
Tile, workload (mW)                         18.30        17.99        17.63
Tile, clock network                         2.48         2.35         2.69
Tile, registers                             5.78         5.78         5.09
Tile, combinational                         10.04        9.85         9.85
Tile, leakage                               0.11         0.11         0.11
Top's own cells, workload (mW)              32.88        32.74        32.19
Top's own cells, clock network              7.39         7.21         7.00
Tile, idle (mW)                             6.70         not run      5.22
Top's own cells, idle (mW)                  5.72         not run      4.95
Flops behind a gate, tile                   38.3%        38.3%        56.8%
Flops behind a gate, top                    91.0%        91.0%        94.9%
Tile setup, hold (sign-off, ps)             +1.6, +10.1  +8.9, +11.4  +4.4, +10.7
Top setup, hold (sign-off, top only, ps)    +17.7, +7.4  +4.2, +7.4   +2.0, +6.3
Flat setup SS, hold FF, func (ps)           +6.9, +8.7   not run      +6.5, +4.2
core_clk insertion, skew, SS (ps)           431.8, 64.3  not run      410.1, 63.6
SLVT share, block                           18.7%        not run      16.4%
Placed cells, tile and top                  40,400,      not read     40,467,
                                            47,283                    47,433
Die, tile and top                           unchanged    unchanged    unchanged
==========================================  ===========  ===========  ===========

Targets
~~~~~~~

==================================================  =========================  ==========================  ================
Target                                              Limit                      Measured                    Run
==================================================  =========================  ==========================  ================
Bench cycles and figures against release 1.2        equal in every run         equal, 14 runs              gating_1_3
Throughput, workload, request and reply             at least 6.4 flits         7.171, 7.128                signoff_clean_1_3
Tile power, TT workload                             at most 16.47 mW           17.63 mW (open)             signoff_clean_1_3
Top's own cells, TT workload                        at most 32.8 mW            32.19 mW                    signoff_clean_1_3
Tile idle power                                     at most 3.35 mW            5.22 mW (open)              gating_1_3
Top's own cells, idle                               at most 5.72 mW            4.95 mW                     gating_1_3
Enables proved or by construction                   every gate                 54 gates, proved            gating_1_3
Gate enables at 1 in reset                          every reset bank           212 of 212                  gating_1_3
New gates on the first tree                         setup, hold >= 0           42 tile, 12 top, all pass   gating_1_3
Tile setup, hold: sign-off                          0 ps                       +4.4, +10.7 ps              signoff_clean_1_3
Tile setup, hold: own gate                          0 ps                       +3.9, +14.0 ps              signoff_clean_1_3
Tile setup, hold: final stage's own report          0 ps                       +5.0, +14.0 ps              signoff_clean_1_3
Top setup, hold, every mode (sign-off, top only)    0 ps                       +2.0, +6.3 ps               signoff_clean_1_3
Flat setup SS, hold FF, func, fabric_off, shift     0 ps                       +6.5, +4.2 ps at worst      signoff_clean_1_3
core_clk insertion, skew, SS, TT, FF                650 ps, 120 ps             410.1, 63.6 ps at worst     signoff_clean_1_3
SLVT share, block                                   at most 32%                16.4%                       signoff_clean_1_3
Tile drop, request column                           0.3%                       0.307% (open)               signoff_clean_1_3
Port registers from the mean arrival (top)          41.7 ps                    34.5 ps                     signoff_clean_1_3
==================================================  =========================  ==========================  ================

Open
~~~~

- The tile's power goal, and with it the block's goal and the top's
  ``levels`` item (``signoff/pending``).
- The tile's idle power against half of release 1.2's.
- The tile's own drop at its clock root buffer (0.307% against 0.3%).
- The top's drop at sign-off (``tool:``), and its mutants (83.3% against
  85%).
- The listed weakness at the tile's own ports (run claim_rule) and the
  placed size above 330,000 cells, as in release 1.2.

Release 1.2
-----------

Release 1.2 is commit e885213, tagged ``release-1.2``: release 1.1 with the
output-claim fix of finding G6, brought in as a functional ECO on release 1.1's routed databases (*Pathein-XBAR design
specification*, section Release 1.2). Release 1.1's RTL and scripts are
unchanged, and make still builds its databases. The RTL, bench and model
changes are patches in ``eco/claim``, applied to a copy, and the tile ECO is a
script on the released routed tile. The top keeps its own netlist, placement,
clock tree and wiring, and takes the ECO tile's GDS, views and current maps.

The ECO tile is signed off at both columns' contacts. The top is not: its
whole run passed every check except the static drop, which stays open under
the same ``tool:`` row as in release 1.1, repeated for the ECO's
configuration, and its release run fails on that check alone.

Sign-off
~~~~~~~~

====================================  =====================  ====================  ============================
Run                                   Tile (request column)  Tile (reply column)   Top
====================================  =====================  ====================  ============================
Whole run, ``--record``, clean clone  SIGNOFF PASS, 11 min   SIGNOFF PASS, 12 min  SIGNOFF OPEN (drop), 22 min
Release bars, ``--release``           SIGNOFF PASS, 22 min   not run               SIGNOFF FAIL (drop), 32 min
Record                                signoff_clean_1_2      signoff_clean_1_2     signoff_clean_1_2
Release record                        release_1_2            --                    release_1_2
====================================  =====================  ====================  ============================

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- A header at an input inside a packet takes part in the output claim, and
  its claim waits for that packet to end (G6, E6). The allocator model with
  senders that leave gaps chose this rule over the narrower one, which
  starves the header again (F1, run claim_rule). The interface restates the
  bound on a waiting header with the cycles lost to senders' gaps counted
  apart.
- The tile ECO ties the ``locked`` inputs of the 64 claim-only gates to the
  value of ``locked`` = 0 and maps them to smaller cells, removes one
  inverter left without loads, adds no cell and moves none. Only the changed
  nets are routed, and no endpoint ends worse than in release 1.1 (F2, run
  claim_eco_tile).
- Three sign-off configurations for the ECO name the patched copy and the
  released databases as their frozen start (F3, F5).
- The throughput of uniform 1 to 3 flit packets is measured against release
  1.1 (F4).
- The equivalence self-test breaks the first AND2 that drives a register's D
  pin, at both levels.
- The release notes and the README name each release's commit (E5).
- CI runs the ECO to detailed routing, its proofs and the ECO configurations'
  lock, design and bench checks; a clean clone passed in 23 minutes (run
  ci_time).

Targets
~~~~~~~

==================================================  =========================  ==========================  =================
Target                                              Limit                      Measured                    Run
==================================================  =========================  ==========================  =================
Starved header (G6), both networks and stages       within 538 and 540 cycles  at most 25 cycles           claim_rule
Model, packets size with the fix                    no error                   112,400 states, no error    claim_rule
Throughput, workload, request and reply             at least 6.4 flits         7.17, 7.13                  signoff_clean_1_2
Throughput, 1 to 3 flit packets, against 1.1        within 1%                  +0.15%, -0.26%              claim_rule
Tile setup, hold (sign-off)                         0 ps                       +1.58 ps, +10.05 ps         signoff_clean_1_2
Tile setup, hold (own gate)                         0 ps                       +0.3 ps, +12.3 ps           claim_eco_tile
Cells added, removed, resized, moved                held                       0, 1, 64, 0                 signoff_clean_1_2
Nets rerouted                                       held                       377                         signoff_clean_1_2
Endpoints left worse than release 1.1               none                       none                        claim_eco_tile
Tile abstract against release 1.1                   equal                      equal                       signoff_clean_1_2
Equivalence with the patched RTL, edited and final  proved                     proved                      signoff_clean_1_2
Top setup SS, hold FF, every mode                   0 ps                       +17.7 ps, +7.4 ps           signoff_clean_1_2
Flat setup SS, hold FF, func                        0 ps                       +6.9 ps, +8.7 ps            signoff_clean_1_2
Drop in the top, ECO tiles' own current map         2.1%                       1.85%, 1.32% (VDD_XB, VSS)  signoff_clean_1_2
Drop at 1.25 times the power, map and tile          3%                         2.54%, 1.87%                signoff_clean_1_2
Drop in the top (sign-off)                          2.1%                       3.68%, 2.67% (open)         signoff_clean_1_2
Power, TT, workload window                          none                       179.2 mW                    signoff_clean_1_2
Mutants caught, tile and top                        85%, 70% control           93.3%, 95%; 86.7%, 80%      signoff_clean_1_2
==================================================  =========================  ==========================  =================

Figures of release 1.1 that the ECO does not touch stand in the targets of
release 1.1 below.

Open
~~~~

- The top's drop at sign-off (``tool:``, as in release 1.1). Only SIGNOFF
  PASS signs a level off, so the top stays open.
- At the tile's own ports, two inputs that send 2-flit packets with credits
  returned every cycle can starve a header that never lacks credits, under
  both rules. The block's credit loops do not allow it (run claim_rule).
- The router moves neighbouring wires of the changed nets (377 nets against
  225), and the moved clock load shifts sign-off's port reference register,
  so the tile's hold reads 1.4 ps less and the flat hold of the top's input
  ports 1.4 ps less, with no data path changed.
- The placed block has 370,483 cells, above the planned 330,000.

Release 1.1
-----------

Release 1.1 takes the findings of a review of release 1.0 (G1 to G7 in
*Pathein-XBAR design review*). The RTL is still that of 279ae1e at ``DEPTH``
3, and the tile is still built by the flow of 9f806cb at 4 threads, so its
layout is that of release 1.0. The top is built by the flow of 5b1e49a at 8
threads with the bump map of 202728d, whose floorplan DEF and placement equal
those of release 1.0; its chains are ordered again on the clock tree, and the
tree builds the ingress valid registers 30 ps ahead of the mean in place of
35 ps. The tag ``release-1.1`` marks the release commit, which holds
these notes; ``release-1.0`` marks commit 173ce9a, release 1.0's. Building
release 1.0 again from its tag was not tried for these notes.

The tile is signed off. The top is not: its whole sign-off run passed every
check except the static drop, which stays open under a ``tool:`` row, and its
release run fails on that check alone.

Sign-off
~~~~~~~~

=========================================  =====================  ======================
Run                                        Tile                   Top
=========================================  =====================  ======================
Whole run, ``--record``                    SIGNOFF PASS, 14 min   SIGNOFF OPEN (drop), 26 min
Release bars, ``--release``                SIGNOFF PASS, 13 min   SIGNOFF FAIL (drop), 28 min
Record                                     signoff_1_1            scan_tree
Release record                             release_1_1            release_1_1
=========================================  =====================  ======================

``make signoff`` on a clean clone of 6bbae2d with an empty HOME took 56
minutes, rebuilt both layouts with every recorded figure found again, ended
in SIGNOFF PASS at the tile and SIGNOFF OPEN at the top on the drop alone,
passed every own check, and exited non-zero with the last line
"pathein_xbar: NOT signed off: top SIGNOFF OPEN (ir)" (run
signoff_clean_1_1; the same on b768c97, before the chain order, in 61
minutes).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bump map follows the tiles' current: VDD_XB takes the west edge
  column's two odd bumps and VDD the outer bumps of the next column, with the
  same counts and straps (G7, run grid_bumps). With each tile's own current
  at each contact, VDD_XB falls from 2.35% to 1.85% and VSS stays at 1.29%;
  sign-off's solver, which feeds each tile at its strip middles, now reads
  VDD_XB 3.68% (2.51% before) and VSS 2.67%.
- The drop's stand-in takes each contact's current from the tile's own drop
  run, mapped through each instance's orientation, in place of an even split
  (G1, runs ir_tile_map and grid_bumps). Its pending row carries ``tool:``
  again, with the three grid attempts and their figures.
- The own flat check times func, fabric_off and shift, setup and hold at SS,
  TT and FF, with insertion and skew in func and shift (G2, run flat_modes).
- The hand-off folder holds one stand-alone SDC for each level, mode and
  corner, generated from the routed layout with the mean clock arrival as a
  number, and a report that compares each with the project's SDC port by port
  (G4, run handoff_sdc_modes).
- ``make signoff`` exits 1 unless both levels end in SIGNOFF PASS and every
  own check passes, and its last line says whether the design is signed off
  (G5).
- The allocator pipeline model decides claims at the start of the cycle, as
  *Pathein-XBAR interface* settles; it finds a header starved without bound,
  and the bench run ``+test=starve`` reproduces that at the top as a listed
  miss (G6, runs models and bench_starve).
- The own top drop estimate gives each tile the power of the tile's sign-off
  run (18.29 mW) in place of default activity (88.28 mW) (run handoff_sdc).
- Each of the top's chains keeps its flops but is ordered again right after
  the clock tree: the flops at the mean first, then the early ingress
  registers, each group leaf by leaf of the tree. No chain shifts from an
  early register into one at the mean, and the scan-only delay cells fall
  from 3,151 to 941; ``make measure-scan-links`` counts them and fails on an
  early-to-mean link (G3, run scan_tree). The ingress valid registers, which
  the tree built up to 7 ps beyond their aim, are aimed 30 ps ahead of the
  mean, and port registers lie within 35.5 ps of it (39.0 ps before).
- CI runs ten branches side by side within 15 cores, and builds its
  simulation benches without optimization; a clean clone with an empty HOME
  passed in 24 minutes (run ci_time).

Targets
~~~~~~~

================================================  =====================  ==============================  ===================
Target                                            Limit                  Measured                        Run
================================================  =====================  ==============================  ===================
Throughput, request and reply, workload           at least 6.4 flits     7.17, 7.13                      signoff_1_1
Throughput at ``DEPTH`` 8                         8.8 flits              10.07, 10.06                    depth_choice
Starting utilization, tile and top                62% +/- 1              61.7%, 62.0%                    flow_depth3
Die, top and tile                                 81,600 and 7,890 um2   81,592 um2, 7,883 um2           signoff_1_1
Aspect of the top                                 1.5:1                  349.8 x 233.3 um                signoff_1_1
Tile setup, hold                                  0 ps                   +1.0 ps, +11.4 ps               signoff_1_1
Top setup SS, hold FF, every mode                 0 ps                   +17.4 ps, +7.4 ps               scan_tree
Port registers from the mean arrival              41.7 ps                35.5 ps                         scan_tree
Flat setup SS, hold FF, func                      0 ps                   +6.9 ps, +10.1 ps               scan_tree
Flat setup SS, hold FF, fabric_off                0 ps                   +11.5 ps, +9.1 ps               scan_tree
Flat setup SS, hold FF, shift                     0 ps                   +125.6 ps, +10.1 ps             scan_tree
Flat ``core_clk`` insertion and skew, SS          650 ps, 120 ps         431.8 ps, 64.3 ps               scan_tree
Flat ``core_clk`` insertion and skew, TT          650 ps, 120 ps         345.6 ps, 55.9 ps               scan_tree
Flat ``core_clk`` insertion and skew, FF          650 ps, 120 ps         300.1 ps, 52.1 ps               scan_tree
SLVT share of the block                           at most 32%            18.7%                           scan_tree
Scan-only delay cells, early-to-mean links        none, 0                941, 0                          scan_tree
Router violations, DRC, LVS                       0, pass, pass          0, pass, pass at both levels    signoff_1_1, scan_tree
Drop inside the tile, VDD_XB, VSS                 0.3%                   0.212%, 0.227%                  signoff_1_1
Drop in the top, VDD, VDD_XB, VSS (sign-off)      2.1%                   1.47%, 3.68%, 2.67% (open)      scan_tree
Drop in the top, tile's own current map           2.1%                   1.85%, 1.32% (VDD_XB, VSS)      grid_bumps
Drop at 1.25 times the power, top and tile        3%                     1.83%, 2.58%, 1.93%             scan_tree, grid_bumps
Power, TT, workload window                        none                   179.2 mW (tiles 146.4 mW)       scan_tree
Mutants caught, tile                              85%, 70% control       93.3%, 95%                      signoff_1_1
Mutants caught, top                               85%, 70% control       86.7%, 80%                      scan_tree
Lines, branches, tile and top                     90%                    100%, 100%; 99.6%, 99.2%        signoff_1_1
Placed cells, block                               nearest 330,000        370,491                         scan_tree
Equivalence, both final netlists                  proved                 proved                          scan_tree
Scan shift, every chain                           all chains             8 tile chains, 80 top ports     scan_tree
No unknown after power-up or outside the window   pass                   pass on both final netlists     scan_tree
Tile outputs only through clamps                  every output           5,072 of 5,072                  scan_tree
Hand-off SDC against the project's, every port    0.1 ps                 0.001 ps, 15 of 15                           handoff_sdc_modes
================================================  =====================  ==============================  ===================

The drop at 1.25 times the power is the top alone on VDD (1.25 x 1.47%),
and the top's current-map figure plus the tile's own drop on VDD_XB and VSS.

Open
~~~~

- The top's drop at sign-off: the solver feeds all of each tile's current at
  its strip middles and reads VDD_XB 3.68% and VSS 2.67%, while the tiles'
  own current map reads 1.85% and 1.32% (``tool:`` row, G1, G7). Only
  SIGNOFF PASS signs a level off, so the top stays open.
- The allocator starves a header without bound in the case that the
  allocator model found (G6). The bench run is a listed miss, and the RTL is
  unchanged.
- The placed block has 370,491 cells, above the planned 330,000, at the
  lowest ``DEPTH`` that the specification allows.

Release 1.0
-----------

Release 1.0 is the first hand-off of the block: the RTL of 279ae1e at
``DEPTH`` 3, the tile built by the flow of 9f806cb at 4 threads, and the top
built by the flow of ee7b7cf at 8 threads. ``make release`` on commit 173ce9a
rebuilds both layouts and writes the
hand-off folder, whose contents *Pathein-XBAR hand-off notes* describes.

The tile is signed off. The top is not. Its whole sign-off run passed every
check except the static drop, which stays open under a ``tool:`` row, and so
its release run fails on that check alone.

Sign-off
~~~~~~~~

=========================================  =====================  ======================
Run                                        Tile                   Top
=========================================  =====================  ======================
Whole run, ``--record``                    SIGNOFF PASS           SIGNOFF OPEN (drop)
Release bars, ``--release``                SIGNOFF PASS           SIGNOFF FAIL (drop)   
Record                                     signoff_tile_depth3    signoff_top_ingress
Release record                             release_tile           release_top
=========================================  =====================  ======================

The drop solver of sign-off ties each supply pin of a tile to one node and
feeds the tile's whole current in at the middles of its nine M6 strips, so
the current crowds onto the few top straps there. With one pin per strap
contact the same solver reads VDD_XB and VSS under the limit
(``make ir-tile-spread``, run ir_tile_spread), and that run stands in for the
open item. Only SIGNOFF PASS signs a level off, so the top stays open until
the solver can feed a block over its whole pin.

Targets
~~~~~~~

================================================  =====================  ==============================  ===================
Target                                            Limit                  Measured                        Run
================================================  =====================  ==============================  ===================
Throughput, request and reply, workload           at least 6.4 flits     7.17, 7.13                      signoff_tile_depth3
Throughput at ``DEPTH`` 8                         8.8 flits              10.07, 10.06                    depth_choice
Starting utilization, tile and top                62% +/- 1              61.7%, 62.0%                    flow_depth3
Die and aspect                                    95,200 um2, 1.5:1      81,592 um2, 349.8 x 233.3 um    signoff_top_ingress
Tile setup, hold                                  0 ps                   +1.0 ps, +11.4 ps               signoff_tile_depth3
Top setup SS, hold FF, every mode                 0 ps                   +14.1 ps, +5.4 ps               signoff_top_ingress
Port registers from the mean arrival              41.7 ps                39.0 ps                         signoff_top_ingress
Flat setup SS, hold FF                            0 ps                   +6.9 ps, +8.4 ps                own_checks_ingress
Flat ``core_clk`` insertion and skew, SS          650 ps, 120 ps         421.6 ps, 71.7 ps               own_checks_ingress
Flat ``core_clk`` insertion and skew, FF          650 ps, 120 ps         299.2 ps, 64.4 ps               own_checks_ingress
SLVT share of the block                           at most 32%            18.4%                           own_checks_ingress
Router violations, DRC, LVS                       0, pass, pass          0, pass, pass at both levels    sign-off runs
Drop inside the tile, VDD_XB, VSS                 0.3%                   0.212%, 0.227%                  signoff_tile_depth3
Drop in the top, VDD, VDD_XB, VSS (sign-off)      2.1%                   1.41%, 2.51%, 2.67% (open)      signoff_top_ingress
Drop in the top, current at every contact         2.1%                   1.82%, 1.14% (VDD_XB, VSS)      ir_tile_spread
Drop at 1.25 times the peak power, both levels    3%                     1.77%, 2.54%, 1.71%             ir_tile_spread
Power, TT, workload window                        none                   178.8 mW (tiles 146.4 mW)       signoff_top_ingress
Mutants caught, tile                              85%, 70% control       93.3%, 95%                      signoff_tile_depth3
Mutants caught, top                               85%, 70% control       86.7%, 80%                      signoff_top_ingress
Placed cells, block                               nearest 330,000        372,659                         sign-off runs
Equivalence, both final netlists                  proved                 proved                          own_checks_ingress
Scan shift, every chain                           all chains             8 tile chains, 80 top ports     own_checks_ingress
No unknown after power-up or outside the window   pass                   pass on both final netlists     own_checks_ingress
Tile outputs only through clamps                  every output           5,072 of 5,072                  own_checks_ingress
================================================  =====================  ==============================  ===================

Closed and open
~~~~~~~~~~~~~~~

Closed at this release: the specification, interface and review table, the
frozen RTL and its testbench, constraints for every mode, both layouts to GDS
with no router violation, the tile's sign-off, every check of the top but
the drop, the flat timing and clock figures, the switched-domain simulations
and clamp check, equivalence, scan shift, and the hand-off views with their
check. ``make signoff`` on a clean clone of 76bd51c rebuilt both layouts
identical to those of this release in 48 minutes, with SIGNOFF PASS at the
tile, SIGNOFF OPEN at the top on the drop alone, and every own check passing.

Open:

- The top's drop at sign-off, listed as a limitation of the drop solver, as
  above.
- The placed block has 372,659 cells, above the planned 330,000, at the
  lowest ``DEPTH`` that the specification allows.

Changes since the previous layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree builds the top's ingress flit banks and valid registers
  35 ps ahead of the mean arrival. The top's setup went from -55.9 ps to
  +14.1 ps and its hold from -1.7 ps to +5.4 ps at sign-off
  (flow_ingress_clocks).
- The 64 tile scan outputs get a port buffer after their fixed clamps, and
  no slew is over its limit.
- The drop with the tile's current at every contact is a make target with
  its own self-tests.

Release commit
~~~~~~~~~~~~~~

Release 1.0 is commit 173ce9a, which added these notes to the main line, and
is tagged ``release-1.0``.
