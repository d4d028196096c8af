Runs
====

Each row is one run of the flow or of a check that decided something. The
records beside this table give the cause and the fix. Timing is at SS from
the flow's own reports (estimated parasitics up to global route, extracted
after detailed route), with 25 ps setup and 8 ps hold uncertainty and 5%
derates. Hold is at FF from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, DEPTH
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells
   * - `tile_trial_depth8`_
     - tile, 8
     - placement
     - -23.9, +16.2 after repair
     - -440.4, 0 after repair
     - +15.7
     - not routed
     - not routed
     - 49,807 cells, 7,246 um2
   * - `top_trial_depth8`_
     - top, 8
     - placement
     - -37.7
     - -783
     - +4.9
     - not routed
     - not routed
     - 55,959 cells, 394 x 263 um
   * - `depth_choice`_
     - tile, 3 to 8
     - synthesis, workload run
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 30,373 to 42,656 cells
   * - `flow_depth4`_ (tile)
     - tile, 4
     - GDS
     - -30.3
     - -734.5
     - +9.3
     - 0 at the end of global route
     - 0
     - 41,527 cells, 163.8 x 52.4 um
   * - `flow_depth4`_ (top)
     - top, 4
     - GDS
     - -20.7
     - -110
     - +4.8
     - 0 at the end of global route
     - 3
     - 48,298 cells, 361.5 x 241.1 um
   * - `early_signoff`_
     - both, 4 and 8
     - sign-off, early
     - not judged
     - not judged
     - not judged
     - none
     - none
     - SIGNOFF PARTIAL at both levels
   * - `mutants_first_draw`_
     - both, 4
     - sign-off, bench and mutants
     - none
     - none
     - none
     - none
     - none
     - 18 of 30 (tile), 22 of 30 and 13 of 20 (top)
   * - `signoff_tile_first`_
     - tile, 4
     - whole sign-off
     - -36.1
     - 73 endpoints, -602
     - -2.6
     - not judged
     - 0 (deck, after restream)
     - 35,208 synthesized, 6,083.6 um2
   * - `signoff_tile_pass`_
     - tile, 4
     - whole sign-off
     - +14.1
     - 0
     - +13.2
     - not judged
     - 0 router, 0 deck
     - 45,944 placed, 6,097.3 um2
   * - `own_checks_first`_
     - both, 4
     - own checks on the routed block
     - -25.0 flat, -23.7 top
     - not judged
     - +9.7 flat
     - none
     - 0, 0
     - SLVT 22.9%, utilization 69.0% and 52.8%
   * - `signoff_top_first`_
     - top, 4
     - whole sign-off
     - -31.8
     - 32 endpoints, -280.5
     - -47.3 (shift)
     - not judged
     - 0 router, 0 deck
     - 27,216 synthesized, 7,274.4 um2

   * - `flow_depth3`_ (tile)
     - tile, 3
     - GDS, five outlines
     - -1.0 (flow)
     - not recorded
     - +12.4
     - none after padding (was 76% of the tile over capacity)
     - 0 (was 65)
     - 157.0 x 50.2 um, 61.4% at the floorplan
   * - `flow_depth3`_ (top)
     - top, 3
     - GDS, seven outlines
     - -51.5 (flow)
     - -1,116
     - +1.0
     - 8% of the die over 115%, no edge short
     - 0 (was 904)
     - 349.8 x 233.3 um, 62.0% at the floorplan
   * - `signoff_tile_depth3`_
     - tile, 3
     - whole sign-off, PASS
     - +1.0
     - 0
     - +11.4
     - not judged
     - 0 router, 0 deck
     - 40,401 placed, 5,181.6 um2
   * - `signoff_top_depth3`_
     - top, 3
     - whole sign-off, FAIL (ir, electrical), slack open
     - -55.9
     - 51 endpoints, -1,030
     - -1.7
     - not judged
     - 0 router, 0 deck
     - 52,476 placed, 7,061.8 um2; block 375,684 placed
   * - `own_checks_depth3`_
     - both, 3
     - own checks on the routed block
     - -51.7 flat
     - -12,771 flat
     - -0.6 flat
     - none
     - 0, 0
     - SLVT 18.4%, insertion 427.8 ps, skew 46.9 ps
   * - `mutants_top`_
     - both, 3
     - sign-off mutants
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 26 of 30 and 16 of 20 (top), 28 of 30 and 19 of 20 (tile)
   * - `power_domain_checks`_
     - top, 3
     - power and clamp simulations
     - not timed
     - not timed
     - not timed
     - none
     - none
     - no unknown outside the stated loss window
   * - `ir_bumps`_
     - top, 3
     - own drop estimate with bumps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 1.6%, 1.8%, 1.6% (estimate)

   * - `top_timing_causes`_
     - top, 3
     - routed top re-timed, ECO trial on a copy
     - -51.5, -51.0 after the trial
     - -1,110
     - +0.6, -8.1 after the trial
     - none
     - not checked
     - 58 endpoints, 5,926 hold cells
   * - `ir_tile_spread`_
     - top, 3
     - drop with the tile's current at every contact
     - not timed
     - not timed
     - not timed
     - none
     - none
     - VDD_XB 1.82%, VSS 1.13% (drawn abstract 2.51%, 2.65%)
   * - `release_tile`_
     - tile, 3
     - release bars of sign-off
     - +1.0
     - 0
     - +11.4
     - none
     - none
     - SIGNOFF PASS, 27 checks
   * - `flow_ingress_clocks`_
     - top, 3
     - GDS, ingress registers 35 ps early
     - +14.2
     - 0
     - +8.6
     - allowed at global route (1,946 gcell reports), none left after detailed route
     - 0
     - 6,215 hold cells, 40 cells across a tile
   * - `own_checks_ingress`_
     - block, 3
     - own checks on the new top
     - +6.9 flat
     - 0
     - +8.4 flat
     - none
     - 0
     - skew 71.7 ps SS, 64.4 ps FF
   * - `signoff_top_ingress`_
     - top, 3
     - whole sign-off run
     - +14.1
     - 0
     - +5.4
     - none
     - 0, deck pass
     - SIGNOFF OPEN on the drop alone, 49,451 placed cells
   * - `release_top`_
     - top, 3
     - release bars of sign-off
     - +14.1
     - 0
     - +5.4
     - none
     - 0, deck pass
     - SIGNOFF FAIL on the drop alone, 29 checks passed
   * - `handoff_sdc`_
     - top, 3
     - own drop estimate with the tiles' sign-off power
     - not timed
     - not timed
     - not timed
     - none
     - none
     - VDD_XB 1.75%, VSS 2.15% (8.44%, 4.76% at default activity)
   * - `models`_
     - tile allocator, link protocol
     - protocol models, claim decided at the start of the cycle
     - not timed
     - not timed
     - not timed
     - none
     - none
     - link model passes, allocator packets size finds a starved header, seven switched-off fixes found, sticky saturation not run
   * - `ir_tile_map`_
     - top, 3
     - drop with each tile's own current at each contact
     - not timed
     - not timed
     - not timed
     - none
     - none
     - VDD_XB 2.35%, VSS 1.29% against 2.1% (even split 1.82%, 1.13%); VDD_XB misses
   * - `ci_time`_
     - both levels, 3
     - make ci on clean clones of 511c10e, 091f6ce, b3f9c0f, d28e40b and 24bdf0e
     - not read
     - not read
     - not read
     - not read
     - 0 (router)
     - eight branches pass in 42 and 40 minutes; ten branches pass in 24, 23 and 23 minutes
   * - `grid_m7_usage`_
     - top, 3
     - M7 usage by region; trial grid to global route (scratch)
     - not timed
     - not timed
     - not timed
     - guides only
     - none
     - tile rows 39.7% of free M7 tracks, worst cut 51.4%; trial at 4.8 um: VDD_XB 2.34%, VSS 1.04%
   * - `scan_order`_
     - top, 3
     - detailed route (scratch), chains ordered by clock group
     - top entry +81.8 (+54.3 before)
     - not read
     - +20.8 (+14.9 before)
     - none
     - not run
     - early-to-mean scan delay cells 909 to 37, mean-to-mean 2,111 to 3,161; not adopted

   * - `flat_modes`_
     - block, 3
     - flat timing in func, fabric_off and shift at SS, FF and TT
     - +6.9 (func, SS)
     - 0
     - +8.4 (func and shift, FF)
     - none
     - not checked
     - core_clk skew 71.7 ps SS, 64.4 ps FF, 66.0 ps TT
   * - `grid_bumps`_
     - top, 3
     - drop with the tiles' current maps, bump map trials (scratch), adopted map
     - not timed
     - not timed
     - not timed
     - none
     - none
     - VDD_XB 1.85%, VSS 1.29% against 2.1% with the adopted map (2.35%, 1.29% before)
   * - `bench_starve`_
     - top, 3
     - bench run of the allocator model's starved header (listed miss)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - header waits 542 cycles against 538 at one phase; passes on a copy with locked inputs as candidates
   * - `signoff_1_1`_
     - both levels, 3
     - whole sign-off runs with --record on rebuilt layouts
     - +1.0 tile, +14.1 top
     - 0
     - +11.4 tile, +5.4 top
     - none
     - 0, deck pass
     - tile SIGNOFF PASS; top SIGNOFF OPEN on the drop (VDD 1.38%, VDD_XB 3.68%, VSS 2.67%)
   * - `handoff_sdc_modes`_
     - both levels, 3
     - stand-alone SDC per mode and corner against the project's, on the routed layouts
     - not read
     - not read
     - not read
     - none
     - none
     - 15 of 15 pairs agree, largest difference 0.001 ps
   * - `signoff_clean_1_1`_
     - both levels, 3
     - make signoff on clean clones of b768c97 and 6bbae2d, empty HOME
     - +1.0 tile; top +14.1, then +17.4
     - 0
     - +11.4 tile; top +5.4, then +7.4
     - none
     - 0, deck pass
     - 61 and 56 minutes; tile SIGNOFF PASS, top SIGNOFF OPEN (drop), own checks pass, exit non-zero
   * - `release_1_1`_
     - both levels, 3
     - release bars of sign-off
     - +1.0 tile, +14.1 top
     - 0
     - +11.4 tile, +5.4 top
     - none
     - 0, deck pass
     - tile SIGNOFF PASS; top SIGNOFF FAIL on the drop alone, 29 checks passed
   * - `scan_tree`_
     - top, 3
     - whole sign-off (--record) of the top with chains ordered on the tree; trial before it
     - +17.4 (+14.1 before)
     - 0
     - +7.4 (+5.4 before), shift at FF the same
     - none
     - 0, deck pass
     - scan-only delay cells 3,151 to 941; 47,283 placed cells (49,451 before); SIGNOFF OPEN on the drop alone
   * - `claim_fix`_
     - both levels, 3
     - allocator claim fix tried to whole sign-off (scratch clone)
     - +2.1 tile, +1.9 top (sign-off)
     - 0
     - +13.5 tile, +7.1 top (sign-off)
     - 596 (tile, global route)
     - 0 (router)
     - starve run and models pass; tile PASS, top OPEN on the drop; tile's own setup gate -1.0 ps, not adopted
   * - `claim_rule`_
     - function, 3
     - claim rule of release 1.2 chosen by the allocator model with sender gaps
     - --
     - --
     - --
     - --
     - --
     - trial rule kept (the narrower rule starves G6's header); starve, gap and 1 to 3 flit runs pass; throughput +0.15%, -0.26%
   * - `claim_eco_tile`_
     - tile, 3
     - claim ECO on the released routed tile, to GDS
     - +1.6 (sign-off), +0.3 (own gate)
     - 0
     - +10.1 (sign-off)
     - 29 (edit's global route)
     - 0 (router)
     - 64 gates retargeted, 1 removed, 0 added, 0 moved, 377 nets rerouted; every check but the record passed
   * - `signoff_clean_1_2`_
     - both levels, 3
     - make signoff with --record on a clean clone: release 1.1 rebuilt, claim ECO, three whole runs, own checks
     - +1.6 tile, +17.7 top (sign-off)
     - 0
     - +10.1 tile, +7.4 top (sign-off)
     - --
     - 0 (router), DRC and LVS pass
     - tiles PASS at both columns, top OPEN on the drop; clock-gating check failed on a missing copy, mended in 7bc102d
   * - `release_1_2`_
     - both levels, 3
     - release runs of the ECO tile and the top
     - +1.6 tile, +17.7 top (sign-off)
     - 0
     - +10.1 tile, +7.4 top (sign-off)
     - --
     - 0
     - tile PASS, top FAIL on the drop alone
   * - `power_breakdown`_
     - both levels, 3
     - power of release 1.2 by group and unit, idle power, enable duty
     - --
     - --
     - --
     - --
     - --
     - idle, regs run 7600.0 to 7920.0 ns: tile 6.70 mW, top's own cells 5.72 mW (workload 18.30, 32.88)

   * - `reference_1_3`_
     - both levels, 3
     - GDS, claim fix folded in, no new gate
     - tile +7.2 (final report; -2.0 before the hold clock buffers), top +6.8
     - 0
     - tile +15.1, top +7.5
     - --
     - 0
     - tile 17.99 mW, top's own cells 32.74 mW (sign-off, TT workload)
   * - `gating_1_3`_
     - both levels, 3
     - GDS with 42 new tile gates and 12 new top gates; gate judgement on the first tree
     - tile +5.0, top +6.5 (final reports); every new gate's paths non-negative on the first tree
     - 0
     - tile +14.0, top +8.4
     - --
     - 0
     - tile 17.63 mW, idle 5.22 mW (release 1.2 18.30, 6.70); top's own cells idle 4.95 mW (5.72)

   * - `signoff_clean_1_3`_
     - both levels, 3
     - make signoff on a clean clone of 6a05d93, release bars
     - tile +4.4, top +2.0 (sign-off)
     - 0
     - tile +10.7, top +6.3
     - --
     - 0
     - tile 17.63 mW, block 173.21 mW; SIGNOFF FAIL at every level, on listed items but the top's mutants
   * - `repairs_1_4`_
     - both levels, 3
     - whole --record runs of both tile columns and the top, then the top's routed repair with the second-stage tile clocks two buffers later
     - tile +15.3, top -3.1, then +5.5 (sign-off)
     - 0
     - tile +10.7, top +8.8, then +9.4
     - --
     - 0
     - tile 17.87 mW, block 172.75 mW; tile VSS drop 0.332%
   * - `signoff_clean_1_4`_
     - both levels, 3
     - make signoff on a clean clone, release bars
     - tile +15.3, top +5.5 (sign-off)
     - 0
     - tile +10.7, top +9.4
     - --
     - 0
     - tile 17.87 mW, block 172.75 mW; SIGNOFF FAIL at every level, on listed items only
   * - `release_1_4`_
     - both levels, 3
     - make release on a clean clone, layouts identical to signoff_clean_1_4
     - --
     - --
     - --
     - --
     - --
     - every hand-off check passed; chains 563 to 564 and 80 to 692 flops

.. _tile_trial_depth8: tile_trial_depth8.rst
.. _top_trial_depth8: top_trial_depth8.rst
.. _depth_choice: depth_choice.rst
.. _flow_depth4: flow_depth4.rst
.. _early_signoff: early_signoff.rst
.. _mutants_first_draw: mutants_first_draw.rst
.. _signoff_tile_first: signoff_tile_first.rst
.. _signoff_tile_pass: signoff_tile_pass.rst
.. _own_checks_first: own_checks_first.rst
.. _signoff_top_first: signoff_top_first.rst
.. _flow_depth3: flow_depth3.rst
.. _signoff_tile_depth3: signoff_tile_depth3.rst
.. _signoff_top_depth3: signoff_top_depth3.rst
.. _own_checks_depth3: own_checks_depth3.rst
.. _mutants_top: mutants_top.rst
.. _power_domain_checks: power_domain_checks.rst
.. _ir_bumps: ir_bumps.rst
.. _top_timing_causes: top_timing_causes.rst
.. _ir_tile_spread: ir_tile_spread.rst
.. _release_tile: release_tile.rst
.. _flow_ingress_clocks: flow_ingress_clocks.rst
.. _own_checks_ingress: own_checks_ingress.rst
.. _signoff_top_ingress: signoff_top_ingress.rst
.. _release_top: release_top.rst
.. _handoff_sdc: handoff_sdc.rst
.. _models: models.rst
.. _ir_tile_map: ir_tile_map.rst
.. _grid_m7_usage: grid_m7_usage.rst
.. _ci_time: ci_time.rst
.. _scan_order: scan_order.rst
.. _flat_modes: flat_modes.rst
.. _grid_bumps: grid_bumps.rst
.. _bench_starve: bench_starve.rst
.. _signoff_1_1: signoff_1_1.rst
.. _handoff_sdc_modes: handoff_sdc_modes.rst
.. _signoff_clean_1_1: signoff_clean_1_1.rst
.. _release_1_1: release_1_1.rst
.. _scan_tree: scan_tree.rst
.. _claim_fix: claim_fix.rst
.. _claim_rule: claim_rule.rst
.. _claim_eco_tile: claim_eco_tile.rst
.. _signoff_clean_1_2: signoff_clean_1_2.rst
.. _release_1_2: release_1_2.rst
.. _power_breakdown: power_breakdown.rst
.. _reference_1_3: reference_1_3.rst
.. _gating_1_3: gating_1_3.rst
.. _signoff_clean_1_3: signoff_clean_1_3.rst
.. _repairs_1_4: repairs_1_4.rst
.. _signoff_clean_1_4: signoff_clean_1_4.rst
.. _release_1_4: release_1_4.rst
