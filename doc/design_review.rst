Pathein-XBAR design review
==========================

The plan of the crossbar was reviewed against the requirements before design
work began. The reviewers worked concrete cases through it and recomputed its
budgets. Findings R1 to R10 came from that review and are fixed in *Pathein-XBAR
design specification* and *Pathein-XBAR interface*. Cases C1 to C6 came from a
second review of the fixed plan. C1 adds the output ``xb_rsp_ready`` to the
top's port list, so it was reviewed as an architecture change.

The covering runs use these names:

- ``+test=NAME``, a run of the top-level testbench (workload, all_pairs,
  mixed, age, held, power, rail_loss, resets, regs).
- ``make model``, the two protocol models (link protocol model, allocator
  pipeline model).
- The cycle model, which measures throughput before the RTL is trusted.
- The CI floorplan check and the early sign-off run of the placed top.
- The top's power and IR checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a registered grant, a buffer write before the request and a
       registered credit, the inter-stage credit loop is seven cycles. At
       ``DEPTH`` 3 a link then carries at most 3/7 of a flit a cycle, and a
       network about 5.5 flits a cycle against the 6.4 required.
     - serious
     - A five-cycle loop. A flit that arrives at an empty queue requests in
       its arrival cycle, and ``in_credit`` leaves from the allocator's
       decision.
     - Cycle model at ``DEPTH`` 3 and 8. ``+test=workload`` on the ``DEPTH`` 8
       build (at least 8.8 per network) and on a ``DEPTH`` 3 build (at least
       6.4).
   * - R2
     - The first outline, 330 by 220 um, leaves 1,880 um2 beside the eight
       tiles for about 5,000 um2 of top cells, and two tile columns are wider
       than 330 um.
     - serious
     - An outline of about 345 by 230 um with bands and channels sized by
       their contents, final figures from the first synthesis.
     - CI floorplan check. Early sign-off run of the placed top.
   * - R3
     - Age compares modulo 1024 are not transitive. With heads aged 0, 400
       and 800, each one beats another, no requester wins and the output
       stops. A data flit's payload read as an age does the same.
     - serious
     - Each tile compares the time waited, ``min(age_now - age, 511)``, which
       is a total order. Only headers carry an age.
     - ``+test=age``. Allocator pipeline model.
   * - R4
     - A header wins an output, and in the next cycle its data flit is a new
       head that counts as the youngest, so the input picks another queue.
       The held output idles for as long as the input keeps picking others.
     - serious
     - The packet that holds an output wins its input's pick ahead of any age
       compare.
     - ``+test=held`` (flits of a packet leave in consecutive cycles).
       ``+test=mixed``.
   * - R5
     - Seven inputs send single flits to one slice and the oldest header is a
       three-flit write. Each returning credit is used at once, three never
       gather, and the write never requests.
     - serious
     - The output is claimed for the oldest header that lacks credits and
       grants nothing else until that header goes.
     - ``+test=held`` (the write leaves within about ten cycles of becoming
       the oldest at its output). Allocator pipeline model.
   * - R6
     - A cluster that sampled ``xb_ready`` high starts a packet just as it
       falls, and its header reaches a tile after every tile reported idle.
       A cluster that stalls mid-packet also leaves every tile idle with a
       packet open. The drain ends and cuts packets.
     - serious
     - The drain waits for the reaction time, for every ingress port between
       packets, for empty edge and link registers, and for idle tiles over
       several cycles.
     - ``+test=power``. Link protocol model.
   * - R7
     - A slice holds six unconsumed flits when a core reset restores eight
       credits at its output, so the block can overrun it. Flits lost in the
       link stages leave an output short of credit for good.
     - serious
     - ``xb_link_rst``, asserted whenever the credit state is reset.
       Endpoints reload credits and discard unconsumed flits and partial
       packets. The tiles always reset with the core.
     - ``+test=resets``. Link protocol model.
   * - R8
     - With the fabric off, an APB read of a tile raises ``cfg_req``, the
       clamp holds ``cfg_ack`` at 0 and ``apb_pready`` never rises, which also
       blocks the write that would power the fabric up.
     - serious
     - While the fabric is not running, tile accesses complete at once with
       ``apb_pslverr`` and no ``cfg_req``. The clamps close only with no tile
       access outstanding.
     - ``+test=power`` (accesses in every cycle of both sequences).
       ``+test=regs``.
   * - R9
     - With one bump of each net per 7,500 um2 and one source point a bump,
       the top's drop at the estimated peak is 2.8 to 3.3%, above its share.
     - serious
     - Each net's M8 and M9 straps run under each of its own bumps, and the
       sources lie along the straps under each bump's pad. The limit is
       shared as 0.3% in the tile and 2.1% in the top.
     - The top's power and IR checks with the activity of
       ``+test=workload``.
   * - R10
     - VDD_XB collapses with the clamps open. The link and edge registers
       capture unknown values, which reach the slice outputs a cycle later.
     - minor
     - The rail may fall only after ``xb_off_ready``. On an unexpected fall the
       controller clamps on the synchronized signal, drops the readies,
       asserts ``xb_link_rst`` and sets PG_LOST. The synchronizer's cycles of
       unknown values are stated as an error case.
     - ``+test=rail_loss``.
   * - C1
     - A single ready signal stops the slices as well as the clusters. A slice
       with a full reply queue stops consuming requests, returns no credits,
       and the request tiles never become idle, so the drain never ends.
     - serious
     - Separate ``xb_ready`` for clusters and ``xb_rsp_ready`` for slices. The
       request network drains first while slices still reply, then the reply
       network. Clusters consume replies unconditionally.
     - ``+test=power`` (slices with finite reply queues). Link protocol model.
   * - C2
     - A header that waits more than 1,023 ticks reads young again, and ties
       at saturation go to the lower port. At a slice that returns one credit
       every 45 cycles, cluster 0's stream then wins over cluster 1 for good.
     - serious
     - Sticky saturation per queued header, with saturated headers leaving a
       tile re-aged to ``age_now - 511``. Ties in both allocator stages go to
       the least recently granted input.
     - ``+test=age`` (slow-credit case, within the bound in *Pathein-XBAR
       interface*, section Order and contention). Allocator pipeline model.
   * - C3
     - A reset cuts a three-flit packet after its header. The cluster sends
       the two remaining data flits after ``xb_link_rst`` falls, and the tile
       queues them without a header.
     - serious
     - ``xb_link_rst`` aborts packets at the endpoints, and the first flit
       after it is a header. The tile drops an unexpected data flit, returns
       its credit and sets an ERROR bit.
     - ``+test=resets``. ``+test=regs`` (unexpected data flit). Link protocol
       model.
   * - C4
     - Software writes FAB_CTRL.on = 1 just after ``xb_off_ready`` rises. The
       fabric powers up while the board, having seen ``xb_off_ready``, removes
       VDD_XB.
     - serious
     - ``xb_off_ready``, the clamps and the tile reset are held until power
       good has been seen low. The wake is remembered, and the power-up
       waits for power good to rise again.
     - ``+test=power`` (early wake). Link protocol model.
   * - C5
     - VDD_XB falls while a tile register read is outstanding. The clamp holds
       ``cfg_ack`` at 0 and ``apb_pready`` never rises.
     - serious
     - The clamps close at once, the access is cancelled and APB completes it
       with ``apb_pslverr``.
     - ``+test=rail_loss``.
   * - C6
     - A packet pauses between its header and its data flit, which the
       interface allows. In the gap the input started another header, held
       two outputs, and the priority of the holding packet no longer named
       one packet. One held output then idled while the other streamed.
     - minor
     - An input with an unfinished packet starts no other header. Gaps inside
       packets stay legal.
     - ``+test=mixed`` (gaps inside packets). Allocator pipeline model.

Closure findings
----------------

The first whole sign-off of the top at ``DEPTH`` 4, a review of the closure
changes by reading and the analysis of the routed top at ``DEPTH`` 3 gave the
findings below. D1 to D5 are from *Pathein-XBAR
design review of the architecture plan*, section Review of the closure
changes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The top's edge and link flit registers, about 10,000 flops, load every
       cycle with no enable and no clock gate.
     - serious
     - Each flit bank is clock-gated behind the test wrapper and loads with
       its valid (RTL of 279ae1e).
     - The clock-gating report (``scripts/clock_gating.py``), which fails on
       an ungated bank without a written reason.
   * - F2
     - After a power-up, tile data outputs are unknown for up to 188 cycles
       while their valids are low, and the top loads them into its flit
       registers and drives them to the cluster and slice flit outputs.
     - serious
     - Banks load only with valid or while their source is clamped, the
       command registers have resets, and the power simulation fails on any
       unknown in a top register or at a block output.
     - The power-domain simulation (``runs/power_domain_checks.rst``).
   * - F3
     - Utilization was judged on the placed and routed design against
       62 +/- 6, while the specification's 62% is the starting figure.
     - minor
     - The outline is computed from both synthesized netlists
       (``scripts/outline.py``), and the floorplan check judges the starting
       utilization on each floorplan within a point of 62%.
     - CI floorplan check on both floorplans, with its self-test.
   * - F4
     - The placer left the clamps far from their tile pins, and the tile
       output nets, which must stay unbuffered, became long wires: setup
       -31.8 ps and scan clamp slews up to 428 ps at sign-off.
     - serious
     - Every clamp is fixed by script at the free place nearest its tile pin
       before global placement (farthest 27.3 um), and repair works on the
       clamp outputs.
     - The top's slack and electrical checks, and the clamp check.
   * - F5
     - With the tree balanced on the mean arrival, the ingress flit banks were
       clocked after the register that the port budgets count from, and 2,126
       of them missed hold by up to 41.9 ps at FF. Their delay cells filled
       the channel rows and moved 165 cells at tile pins across their tile:
       setup -55.9 ps at sign-off (run top_timing_causes).
     - serious
     - The tree builds the ingress flit banks 35 ps and their valid registers
       30 ps ahead of the mean, inside the 5% port skew limit (runs
       flow_ingress_clocks and scan_tree).
     - The top's slack and clocks checks, and the flat timing.
   * - D1
     - After an unexpected loss of the rail, the clamps stay open until the
       synchronized ``xb_power_good`` falls, so tile-fed registers and the
       slice and cluster outputs can be unknown for two to three cycles.
     - serious
     - The window is stated in *Pathein-XBAR interface* in cycles from the
       pin's fall, and the check exempts only that window.
     - The power simulation's unexpected-loss run, strict outside the window.
   * - D2
     - A bank that loads only with valid keeps the unknowns of the loss
       window until the next flit on its link, through the next power-up.
     - serious
     - A bank also loads while its source tile is clamped, keyed on the clamp
       state and not on ``xb_link_rst``, so it takes the clamp's zeros.
     - The unexpected-loss run, which checks every top register and output
       after the window.
   * - D3
     - A tile scan chain can end on a flop without reset, so ``scan_out`` is
       unknown in functional mode after a power-up.
     - minor
     - The tile scan-output clamps are enabled by ``test_mode`` alone, so
       ``scan_out[63:0]`` is 0 outside test.
     - The power simulation, with ``scan_out`` among the checked outputs.
   * - D4
     - The top's IR run left out the tiles' current, and took only the M9 pin
       shapes as sources.
     - serious
     - The top's power and IR carry each tile's own run's power over the
       workload window, and a goal holds ``macro_power_mw`` to at least
       120 mW. The top is fed at points under each bump's pad, and the tile
       only at the top's M7 contacts. The bumps follow each net's current with
       all three nets spread over the block, M8 and M9 straps repeat every
       10 um, and M7 every 7.2 um.
     - The top's and the tile's ``power`` and ``ir`` checks, and the combined
       drop at 1.25 times the peak power (``runs/ir_bumps.rst``).
   * - D5
     - At ``DEPTH`` 3 with both levels at 62%, little height is left for the
       east-west wiring in the bands and row channels.
     - minor
     - The row channels take twice the bands' rows, because each holds two
       flit banks beside its tiles, and the central channel is kept at 8 to
       9 um for the tiles' short-edge pins. A 3.9 um central channel left 456
       nets for 259 tracks beside the upper tiles.
     - Global route of the top at the 62% outline
       (``runs/signoff_top_depth3.rst``).

Findings on release 1.0
-----------------------

A review of release 1.0 from a clean clone gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The stand-in for the top's drop split each tile's current evenly over
       its strap contacts, while a tile draws where its cells are, so the
       real current can crowd under some contacts and read higher.
     - serious
     - Each column of tiles takes the current of each contact from the
       tile's own drop run fed at that column's contacts, and the top is
       solved with it. On the first bump map VDD_XB read 2.35% against 2.1%,
       a miss of the grid. The bump map was then changed for the tiles'
       current (G7): VDD_XB now reads 1.85% and VSS 1.32% (1.29% before the
       chain order of G3), and 1.25 x (top + tile) gives 2.58% and 1.93%
       against 3%. Sign-off's solver, which
       feeds each tile's whole current at its strip middles, still reads
       above 2.1%, so the row stays pending as a limit of that solver.
     - ``make ir-tile-map`` (``runs/ir_tile_map.rst``,
       ``runs/grid_bumps.rst``), with the M7 room and the strap trial in
       ``runs/grid_m7_usage.rst``.
   * - G2
     - The own flat check timed the func mode alone, while setup and hold
       must be met in every mode at SS and FF.
     - serious
     - The flat check times func, fabric_off and shift, each corner in a
       session of its own, setup and hold at SS, FF and TT, and insertion
       and skew in func and shift. Every mode and corner meets both (worst
       setup +6.9 ps in func at SS, worst hold +8.4 ps in func and shift at
       FF; on the top with its chains ordered on the tree +6.9 ps and
       +9.1 ps in fabric_off at FF).
     - ``make measure-flat-modes`` in ``make measure-ci``
       (``runs/flat_modes.rst``, ``runs/scan_tree.rst``).
   * - G3
     - The early ingress clocks moved hold repair to the top's scan inputs,
       where chains cross from the early banks into flops at the mean.
     - minor
     - Each chain of the top keeps the flops that placement gave it and is
       ordered again right after the tree: the flops at the mean first, then
       the early registers, each group leaf by leaf of the tree. No link runs
       from an early register into one at the mean, so no lock-up latch is
       needed, and the scan-only delay cells fall from 3,151 to 941 (1,628
       to 547 of them at SI pins). Ordering by clock group at placement had
       added delay cells between flops at the mean, because the tree was
       built after it. The valid registers are aimed 30 ps early instead of
       35 ps, since one of them stood 0.26 ps beyond the port-skew bound.
     - ``make measure-scan-links`` with its self-test in ``make
       measure-selftest``, and the top's whole sign-off run
       (``runs/scan_tree.rst``); the trial at placement in
       ``runs/scan_order.rst``.
   * - G4
     - The hand-off SDC sources a file of the sign-off command, so an
       integrator cannot read it without that command.
     - serious
     - A generator writes one SDC for each level, mode and corner from the
       routed layout, with the mean clock arrival as a number and the clocks
       propagated, and the release hands those off. Timed once under each,
       the layout gives the same delay and slack at every port as under the
       project's SDC, within 0.001 ps in all 15 pairs.
     - ``make handoff-sdc`` (``runs/handoff_sdc_modes.rst``), with its
       self-test in ``make release-selftest``.
   * - G5
     - ``make signoff`` exited 0 on SIGNOFF OPEN, so only its verdict lines
       said that the design was not signed off.
     - minor
     - The target exits 1 unless both levels end in SIGNOFF PASS and every
       own check passes, and its last line says whether the design is signed
       off.
     - ``make signoff`` on a clean clone of b768c97: last line
       "pathein_xbar: NOT signed off: top SIGNOFF OPEN (ir)", exit status
       non-zero (``runs/signoff_clean_1_1.rst``).
   * - G6
     - The allocator pipeline model decided claims after grants, against the
       claim timing of *Pathein-XBAR interface*, and had not run since.
     - serious
     - The model takes the claim on the state at the start of the cycle. It
       then finds a header starved without bound: a younger header claims an
       output while the oldest is inside a packet, and the two alternate.
       That case is open in the allocator and outside the interface's bound
       on a waiting header. The bench run ``+test=starve`` reproduces it at
       the top: at one phase of the credit return, a header from cluster 0
       waits 542 cycles against the bound of 538 and reaches its slice only
       once the competing stream stops. The run stays in as a listed miss.
       The fix, a header whose input is inside a packet taking part in the
       claim, was tried through the models, the bench and both layouts: the
       starve run and the model pass with it and both levels' sign-off came
       out as before, but the tile's own setup gate read -1.0 ps, so it was
       not adopted in release 1.1 (``runs/claim_fix.rst``). Release 1.2
       brings it in as an ECO on the released layouts (E6 below).
     - Release 1.1: ``make MODEL_SOURCE=model model`` (``runs/models.rst``),
       which fails on that case, and ``make bench-misses`` with its
       self-test ``make bench-starve-selftest``
       (``runs/bench_starve.rst``). Release 1.2: ``make model`` and the
       ECO's bench runs (E6).
   * - G7
     - Plan change: the bump map. With the tiles' own current at each
       contact, the first map (VDD on every third column) left the request
       column's west third, where the tile draws most of its current, 50 um
       from the nearest VDD_XB bump.
     - serious
     - VDD_XB takes the west edge column's two odd bumps and VDD the outer
       bumps of the next column, with the counts (18 VSS, 10 VDD_XB, 7 VDD),
       the straps and the layout unchanged (*Pathein-XBAR design
       specification*, section IR drop). With the tiles' current map
       VDD_XB falls from 2.35% to 1.85% and VSS stays at 1.29%; VDD reads
       1.39% with each instance's power. The drawn abstract of sign-off's
       solver rises from 2.51% to 3.68% on VDD_XB, since the map takes VDD_XB
       bumps from the tiles' middles.
     - ``make ir-tile-map`` (``runs/grid_bumps.rst``) and the top's whole
       sign-off run (``runs/signoff_1_1.rst``).

Findings on release 1.1 and on the claim ECO
--------------------------------------------

A review of release 1.1's records gave E5 and E6, and a review of the plan's
section Release 1.2 gave F1 to F5. Neither ran a flow. These F1 to F5 are that
review's and not the closure findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E5
     - The release notes said that tags mark the release commits, but a clean
       clone of the main line has no tags, so a release could not be built
       from what they said.
     - minor
     - The release notes and the README name each release's commit (1.0
       173ce9a, 1.1 1aa64ea, 1.2 in the commit after it) and the commands
       that build a release from its commit. Tags stay, but are not the only
       record.
     - ``make signoff`` on a clean clone, which builds release 1.1's
       layouts from the committed files before the ECO
       (``runs/signoff_clean_1_2.rst``).
   * - E6
     - Release 1.1 shipped with G6, a header starved without bound, although
       its fix had passed both levels' whole sign-off.
     - serious
     - The fix comes in as a functional ECO on the released databases
       (*Pathein-XBAR design specification*, section Release 1.2).
     - The starve run on both networks and at both stages, ``make model``
       (``runs/claim_rule.rst``), and the ECO's sign-off runs
       (``runs/claim_eco_tile.rst``, ``runs/signoff_clean_1_2.rst``).
   * - F1
     - With the fix, a claim of an input inside a packet waits for that
       packet's flits, and a sender may leave gaps between them, so a
       sender's gap can idle a second output.
     - serious
     - Gaps stay legal at the ports. The interface's bound on a waiting
       header counts the cycles lost to senders' gaps apart, in the packet
       that holds the output, the claiming input's packet and the header's
       own input. The narrower rule (a claim only once the open packet has
       arrived) was modelled and starves G6's header again, because a sender
       that sends each data flit just in time keeps its input out of the
       claim. The model also shows the case in release 1.1, for a claim set
       in the cycle in which its input starts a packet elsewhere.
     - The allocator model with senders that leave gaps, every gap kind a
       cover, and ``+test=gap`` (``runs/claim_rule.rst``).
   * - F2
     - A resynthesized claim cone copied into the tile duplicates front logic
       on the port nets, and incremental routing moves neighbouring wires,
       at a tile whose own setup gate reads 0.0 ps.
     - serious
     - The edit ties the ``locked`` inputs of the 64 claim-only gates to the
       value of ``locked`` = 0 and maps them to smaller cells; no gate is
       copied and no port net gains a load. Only the changed nets are
       routed, with every released cell locked and no reserve of tracks in
       the edit's global route. Every endpoint is compared with the release,
       and none lost more than 0.1 ps below the margins.
     - The tile ECO's sign-off and own setup gate against release 1.1
       (``runs/claim_eco_tile.rst``).
   * - F3
     - ECO configurations that keep release 1.1's design files simulate
       release 1.1's allocator, and ``levels`` finds no tile run on the ECO's
       GDS and RTL.
     - serious
     - Make writes design files for the patched copy at both levels, every
       ECO configuration names them, and the top's tile macro names the
       ``xb_tile_claim`` run's report.
     - The top's ECO whole run, bench and levels (``runs/signoff_clean_1_2.rst``).
   * - F4
     - The workload run offers single flits only, so no input is ever
       locked there and a throughput comparison passes whatever the fix
       costs.
     - minor
     - A run of uniform 1 to 3 flit packets, measured on release 1.1 and on
       the ECO over four seeds, held within 1% or to the cycle model's
       prediction.
     - ``make eco-claim-throughput`` (``runs/claim_rule.rst``).
   * - F5
     - A pending key names a configuration, so release 1.1's ``tool:`` row
       on the top's drop does not cover the ECO configuration's run.
     - minor
     - The row is repeated under ``pathein_xbar_claim``, with the ECO tile's
       current maps as stand-in, and no other row is added.
     - The top's ECO whole run ending in SIGNOFF OPEN on the drop alone
       (``runs/signoff_clean_1_2.rst``), and ``make eco-claim-ir-map``.

Findings on release 1.2 and on the release 1.3 plan
---------------------------------------------------

A reading of release 1.2's records gave H1 to H4, and a review of the plan's
section Release 1.3 gave P1 to P5. Neither ran a flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Release 1.2's ``make signoff`` ran on a clean clone of an earlier
       commit, one own check failed there, and the mended target was run
       alone. No end-to-end run exists of the released files.
     - serious
     - Release 1.3's ``make signoff`` runs on a clean clone of the release
       commit, end to end, with nothing mended after it.
     - ``runs/signoff_clean_1_3.rst``.
   * - H2
     - The reply column's configuration had a whole run but no release run.
     - minor
     - Every configuration of the release gets its ``--release`` run.
     - The release-bar runs of ``make signoff`` (``runs/signoff_clean_1_3.rst``).
   * - H3
     - One tile path read +1.58 ps in sign-off, +0.3 ps in the own gate and
       -0.7 ps in the final stage's own report.
     - minor
     - The output hold registers get one buffer in their clock after the
       tree, which moves the margin of their outgoing paths to the port
       paths into them. The final report, the own gate and sign-off all read
       positive setup, and the record names the parasitics and derates of
       each.
     - ``runs/reference_1_3.rst``, ``runs/signoff_clean_1_3.rst``.
   * - H4
     - Only 38.3% of tile flops were behind a clock gate: hold muxes and
       ungated counters, claim owners and read data clocked every cycle.
     - serious
     - Release 1.3 gates the counters, the queue tails, the read and output
       selects, the claim owners and the read data in the tile, and the
       read data copies, bridge and APB registers at the top: 56.8% of tile
       flops are behind a gate. The queue heads and the priority matrices
       were gated and taken back, for the reasons in the clock-gating
       report.
     - ``make clock-gating``, ``make power-idle`` and the power runs
       (``runs/gating_1_3.rst``).
   * - P1
     - Age compares gated on head changes alone keep a stale order once the
       waits saturate, and an output can stop for good.
     - serious
     - The compare banks stay ungated. An enable that also covers every
       saturation step needs an invariant over the cycle before, which the
       enable proof cannot express.
     - ``make clock-gating`` (reason in the report) and ``+test=age``.
   * - P2
     - A gated bank with a reset value sees no enable during a synchronous
       reset and keeps its power-up value, while a four-state run hides it.
     - serious
     - Reset is in the enable of every gated bank with a reset value. A
       watch reads each of the 211 enables at 1 in every reset cycle of four
       four-state runs, and fails on a copy without the reset term.
     - ``make bench-gate-reset``, ``bench-gate-reset-selftest``.
   * - P3
     - A gate clocks its bank later and its latch captures the enable early,
       on allocator paths with little margin, and neither shows at
       placement.
     - serious
     - The reference was built and closed with no new gate first. Each new
       gate is judged after the first tree with propagated clocks and the
       5% derates, on its enable and on every path into or out of its bank.
       The priority matrices, whose enables come from the grants, missed on
       one build and stay ungated; the 42 remaining tile gates and the 12
       top gates passed, the tightest at 35.0 ps.
     - ``make gate-paths-tile``, ``gate-paths-top``
       (``runs/gating_1_3.rst``).
   * - P4
     - A block goal of 161.3 mW needs the top's own cells cut by 3.3 mW,
       while their candidates hold about 0.6 mW.
     - minor
     - The block goal is the tile goal eight times plus the top's own cells
       at 32.8 mW (164.6 mW). Idle is measured for one tile and for the
       top's own cells apart over one named window.
     - The goals of the three configurations, ``make power-idle``
       (``runs/gating_1_3.rst``).
   * - P5
     - A mutant that holds an enable at 1 reloads its bank every cycle and
       changes no output.
     - minor
     - None in the design. Sign-off replaces such a mutant when its proof
       decides. The tile's draw left one undecided: the read gate's
       ``|read_active`` term stuck at 0. A stale read select reaches no
       output, because the output selects load only in a cycle after a
       grant, so no test can catch it, and it stays a listed survivor.
     - The mutant check at both levels (``runs/signoff_clean_1_3.rst``).
