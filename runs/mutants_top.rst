Mutants of the top at DEPTH 3
=============================

``signoff run signoff/pathein_xbar.toml --only mutants`` on the RTL of
279ae1e (tile at ``DEPTH`` 3, the top's flit banks loaded only with valid or
while their tile is clamped), with the draw that the sign-off command fixes.
The first run used the testbench as it stood, the last one the testbench of
this change. The tile's own mutant check was run before and after on the same
RTL, because it shares the testbench.

=====  ==========================  ==========================  ==========================
Level  Bench                       All modules (bar 85%)       Control logic (bar 70%)
=====  ==========================  ==========================  ==========================
top    before                      24 of 30 (80%)              16 of 20 (80%)
top    after                       26 of 30 (86.7%)            16 of 20 (80%)
tile   before                      25 of 30 (83.3%)            19 of 20 (95%)
tile   after                       28 of 30 (93.3%)            19 of 20 (95%)
=====  ==========================  ==========================  ==========================

No survivor was replaced by the command's own proof at the top
("0 others proved equivalent"), so each one is answered below.

Routing at the second stage
---------------------------

Most survivors of the top sit in second-stage logic that no flit can reach. A
first-stage output ``p`` carries only flits whose ``dest[2:0]`` is ``p``,
because every flit, data flits included, is queued by its own ``dest``. That
output feeds input ``2 (p >> 1) + t`` of second-stage tile ``p[0]``, where
``t`` is the first-stage tile, and the second stage routes on ``dest[3:1]``,
whose two low bits are then ``p[2:1]``. Second-stage input ``j`` therefore
only ever queues flits for outputs ``o`` with ``o[1:0] = j[2:1]``:

=============  ==================
Input          Reachable outputs
=============  ==================
0, 1           0, 4
2, 3           1, 5
4, 5           2, 6
6, 7           3, 7
=============  ==================

For the other six outputs of an input, ``arrival_match``, ``arrival_voq``,
``head_valid``, ``request`` and ``candidate`` are 0 in every cycle. This
holds as long as the endpoints keep the credit rule. A flit sent without a
credit can overwrite a buffer entry and leave on the wrong output, which the
interface now calls undefined.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 28 26 40

   * - Id
     - Place
     - Change
     - State
   * - 1
     - ``xb_tile_input_buffer.v:144``, ``u_rsp_s2_1`` input 6
     - ``arrival_voq[5]`` inverted in the ``entry_link`` term
     - Argued. Input 6 reaches outputs 3 and 7 only, so ``head_valid[5]`` is
       always 0 and the term is 0 either way.
   * - 2
     - ``xb_tile_priority.v:37``, ``u_rsp_s2_1`` output 0, claim pick
     - ``ahead[61]`` (input 7 ahead of input 5) inverted
     - Argued. The bit only enters the claim pick's row for input 7, which
       needs input 7 to hold a header for output 0. Inputs 5 and 7 reach
       outputs 2, 3, 6 and 7 only.
   * - 4
     - ``xb_tile_allocator.v:88``, ``u_rsp_s1_1``
     - ``~held[o]`` stuck at 1 in ``candidate`` of one input and output
     - Killed by ``test=held``. A header waiting behind a held output could
       claim it during the hold. The claim timing now holds every output with
       a gap while a 3-flit write is the oldest head, for every input and
       output of the four first-stage tiles, and a younger single flit must
       still leave first at the release.
   * - 6
     - ``xb_tile_pick.v:15``, ``u_rsp_s2_1`` output 7 pick
     - grant of input 3 stuck at 0
     - Argued. Input 3 reaches outputs 1 and 5 only, so it never requests
       output 7.
   * - 7
     - ``xb_tile_age_compare.v:31``, ``u_req_s1_1`` input 6
     - ``~saturated[b]`` stuck at 0 in ``greater``, outputs 1 and 5
     - Killed by ``test=age``. A saturated head at output 1 no longer went
       before an unsaturated one at output 5. The new saturation rounds keep
       one head of each tested input waiting 541 cycles behind a held output
       and two younger heads behind two more, at every first-stage input, and
       the saturated head must leave first.
   * - 20
     - ``xb_top_link_pipe.v:51``, request link 2
     - ``target_valid`` stuck at 0 in ``empty``
     - Argued. A flit in the target stage in cycle ``t`` was granted by
       ``u_req_s1_0`` output 2 in ``t - 3``, and its credit is back in that
       output's counter only from ``t + 3``. The tile's ``idle`` and the
       top's copy of it are low from ``t - 1`` and ``t`` on, so
       ``request_quiet`` is already low in every cycle in which the term
       matters.
   * - 96
     - ``xb_tile_pick.v:15``, ``u_req_s2_1`` input 1 pick
     - grant of output 3 inverted
     - Argued. Input 1 reaches outputs 0 and 4 only, so the request for
       output 3, and with it the grant, is 0 either way.
   * - 98
     - ``xb_tile_input_buffer.v:61``, ``u_rsp_s2_1`` input 2
     - ``arrival_out == 7`` stuck at 0
     - Argued. Input 2 reaches outputs 1 and 5 only.
   * - 99
     - ``xb_tile_input_buffer.v:237``, ``u_req_s2_0`` input 3
     - ``arrival_voq[7]`` stuck at 0 in ``kept_tail``
     - Argued. Input 3 reaches outputs 1 and 5 only.
   * - 106
     - ``xb_tile_allocator.v:82``, ``u_rsp_s2_0`` input 1, output 0
     - ``~new_header`` stuck at 1 in ``new_request``
     - Argued. The change needs a header to arrive while ``open_packet`` is
       high. A first-stage output is held from a packet's header to its last
       flit, so a second-stage input receives whole packets one after the
       other. Gaps inside a packet do reach the second stage (below), but the
       flit that ends a gap is a data flit, for which the term is 1 anyway.

The earlier reading that a second-stage input never sees a gap inside a
packet does not hold. The first stage grants a data flit no earlier than its
arrival, so a gap left by an endpoint after the header has been granted
reaches the second stage. The ``mixed`` runs send gaps, and now count the data
flits that reach an egress port after a gap inside their packet (161 request
and 145 reply flits in ``test=mixed``). The run fails if there is none.

Other bench changes
-------------------

- The egress flit outputs are checked in every cycle. While valid is low a flit
  output must hold its last flit, and it may only turn to 0 while its tile can
  be clamped (end of a drain, rail loss). It must read 0 when
  ``xb_link_rst`` falls.
- ``scan_out`` must read 0 while ``test_mode`` is low.
- The claim timing has a round in which a 2-flit packet starts on the output
  in the cycle in which a 3-flit write claims it, so the output is held and
  claimed at once, and a younger single flit must wait for the write.
- After the last core reset of ``test=resets``, two inputs of each first-stage
  tile that were granted in descending order before the reset send to one
  output in the same cycle, and the lower-numbered one must go first.
- At ``DEPTH`` 3 an input holds three heads, so the input-order rounds used
  only three of each group's four outputs and missed some pairs. They now use
  eleven groups of three outputs that take in every pair. This killed tile
  survivors 1, 20 and 21 (age compares of inputs 0 and 6).

Tile survivors
--------------

Three remain at the tile (``dut.u_req_s1_0``):

- 8, the clock of the gate of entry 2 of input 5 inverted. The entry is
  written half a cycle early, which differs only if the entry is read in the
  cycle in which it is written again. Entries 0 and 1 must then be full and a
  flit must arrive in the cycle after entry 2 was granted, which is four flits
  against three credits.
- 15 and 99, in ``enough_with_return`` of input 1 at output 0 and input 7 at
  output 1. They let a 2- or 3-flit header start on a credit returned in the
  same cycle while the counter is short of the packet. The bench reaches that
  state at those two pairs too rarely, and they stay open.

Figures
-------

The final testbench gave, with ``signoff run ... --only bench,coverage``:

=====  ==================  ==================  ===============================
Level  Bench               Coverage            Workload run
=====  ==================  ==================  ===============================
top    11 of 11 runs pass  99.6% lines,        7.171 request and 7.128 reply
                           99.2% branches      flits a cycle (goal 6.4 each)
tile   11 of 11 runs pass  100% lines,         as at the top
                           100% branches
=====  ==================  ==================  ===============================

The runs' own wall times in that top run add up to 35.7 s, within the 40 s
allowed. The ``age`` run (7.9 s) and the ``held`` run (7.2 s) are the longest.
The eleven four-state runs and their self-test also pass with this
testbench. The top's uncovered lines and branches are the power
controller's default state and a DRAIN_CFG that waits for a tile access, as
before.

Release 1.4's draw
------------------

Release 1.4's whole run of the top (*Release 1.4 sign-off*) caught 24 of 30
(80%). Survivors 1, 2, 6 and 20 are those argued above. Two are new, and both
are masked at the block's ports in functional operation:

.. list-table::
   :header-rows: 1
   :widths: 6 28 26 40

   * - Id
     - Place
     - Change
     - State
   * - 10
     - ``xb_tile_regs.v:134``, ``u_req_s2_1``
     - ``cfg_ack`` takes 1 in reset
     - Argued. The tile is in reset only while its clamps are closed: the
       controller closes them and asks for the tile reset at the same edge
       (STOP, OFF, OFF_DOWN, RESET_WAIT, UP_RESET), the tile port registers
       the reset request one cycle later, and the clamps open only at
       UP_CLAMP, eight cycles after the tile reset is released, when
       ``cfg_ack`` has long followed ``cfg_req`` again. Only ``test_mode``
       opens the clamps otherwise, and the bench holds it at 0.
   * - 18
     - ``xb_top_egress_edge.v:59``, reply edge 4 toward the clusters
     - ``empty`` stuck at 1
     - Argued as 20. A flit in the edge register in cycle ``t`` was granted
       by its tile in ``t - 1``, and its credit comes back from the cluster
       no earlier than ``t + 2``, so the tile's ``idle`` is low from ``t - 1``
       and the top's copy of it from ``t``. ``reply_quiet``, the only reader
       of ``empty``, is low anyway whenever the term matters, as long as the
       cluster keeps the credit rule.

So each survivor of release 1.4's draw is argued unreachable at the block's
ports in functional operation. None of the six was proved; the command's own
proof replaced none of them.

