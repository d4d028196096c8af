Pathein-XBAR release 1.0
========================

Release 1.0 is the first hand-off of the block: the RTL of 279ae1e at
``DEPTH`` 3, the tile built by the flow of 9f806cb at 4 threads, and the top
built by the flow of ee7b7cf at 8 threads. ``make release`` on commit 173ce9a
rebuilds both layouts and writes the
hand-off folder, whose contents *Pathein-XBAR hand-off notes* describes.

The tile is signed off. The top is not. Its whole sign-off run passed every
check except the static drop, which stays open under a ``tool:`` row, and so
its release run fails on that check alone.

Sign-off
--------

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
-------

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
---------------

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
----------------------------------

- The clock tree builds the top's ingress flit banks and valid registers
  35 ps ahead of the mean arrival. The top's setup went from -55.9 ps to
  +14.1 ps and its hold from -1.7 ps to +5.4 ps at sign-off
  (flow_ingress_clocks).
- The 64 tile scan outputs get a port buffer after their fixed clamps, and
  no slew is over its limit.
- The drop with the tile's current at every contact is a make target with
  its own self-tests.

Release commit
--------------

Release 1.0 is commit 173ce9a, which added these notes to the main line.

After release 1.0
-----------------

No release 1.1 has been made. The layouts of release 1.0 are still those of
record, and these findings change what the notes above say about them:

- The per-contact drop run that stood in for sign-off's drop figure split each
  tile's current evenly over its contacts. With the current of each contact
  taken from the tile's own drop run, VDD_XB reads 2.35% against 2.1%, and
  3.20% against 3% at 1.25 times the power (run ir_tile_map). The top's drop is
  therefore a miss of the grid, not of the solver, and its pending row no
  longer carries ``tool:``. A trial with more straps over the tiles left
  VDD_XB unchanged (run grid_m7_usage).
- The flat block meets setup and hold in func, fabric_off and shift at SS, TT
  and FF (run flat_modes).
- ``make signoff`` exits 1 unless both levels end in SIGNOFF PASS and every
  own check passes, and CI runs its branches side by side in 42 minutes (run
  ci_time).
- The allocator pipeline model, brought to the claim timing of *Pathein-XBAR
  interface*, finds a header starved without bound (run models). The case is
  open, and no bench test reproduces it yet.
- The hand-off SDC still sources a file of the sign-off command.
