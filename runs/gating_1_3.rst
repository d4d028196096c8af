Clock gating of release 1.3
===========================

Release 1.3 gates the register banks that have a bank-wide load condition
which is false in a useful share of cycles, at the workload or at idle. The
breakdown of release 1.2 (``runs/power_breakdown.rst``) put the tile's
registers at 5.78 mW and its clock network at 2.48 mW of 18.30 mW, with 2,783
of 4,511 flops clocked in every cycle. A clocked flop that keeps its value
costs about 1.3 uW at 1.2 GHz, plus about 0.4 uW of leaf buffer, and one
``ICGx1`` about 2.5 uW, so a gate pays from about eight flops at a low duty.

Gates
-----

Every gate is an ``xb_clock_gate`` with ``scan_en`` as its test enable.
Duty is the share of cycles in which the bank changes on release 1.2's RTL
(``make power-duty``), over the workload window and the idle window. The
counters' duty is that of all eight as one vector, so each counter alone
changes less often than the figure.

===============================  =====  =====  ===============================  ========  ====  ============
Bank                             Flops  Gates  Enable                           Workload  Idle  Enable holds
===============================  =====  =====  ===============================  ========  ====  ============
``u_regs.out_flits``             256    8      reset, clear or a sent flit      <100 %    0 %   own condition
``u_regs.in_blocked``            256    8      reset, clear or a blocked cycle  <100 %    0 %   own condition
``tail_index``                   128    8      an accepted arrival              25 %      0 %   proved
``claim_owner``                  64     8      ``claim_set``                    72 %      0 %   own condition
output ``select``                64     8      reset, busy or a select set      72 %      0 %   proved
``read_select``, ``read_sat``    32     1      reset, any busy output or a      69 %      0 %   proved
                                               select set
``u_regs.cfg_rdata``             32     1      reset, a request or non-zero     0 %       0 %   proved
top ``cfg_rdata_q`` (8)          256    8      reset, tile data or the copy     0 %       0 %   proved
                                               non-zero
bridge command                   45     1      reset or an accepted access      0 %       0 %   own condition
bridge response                  33     1      reset or a state that raises     0 %       0 %   proved
                                               acknowledge
APB request (``apb_clk``)        45     1      reset or a launched access       0 %       0 %   own condition
APB response (``apb_clk``)       33     1      reset, an abandoned or a         0 %       0 %   proved
                                               finished access
===============================  =====  =====  ===============================  ========  ====  ============

Two more tile banks were gated and taken back:

- ``head_index``, 128 flops at 71% duty, on a grant or while an empty queue's
  head differs from the free slot. The enable reads the head itself, so in
  the four-state netlist simulation of a fabric power-up an unknown head kept
  its gate unknown and never loaded again, and the tile's credits went
  unknown at cycle 206 (``make netsim-ci``, ``power_top``). Clocking the heads
  during reset as well did not cure it, because a head that goes unknown
  later locks the same way. With the heads on the free clock the run passes,
  as it does on the reference. The RTL proof and the bench passed in every
  variant, so this is a simulation hazard of the gate, not a change of
  function, but the power-up result is a deliverable.
- ``u_priority.recent``, 448 flops at 41% duty, on reset or any grant at its
  pick. After the first tree of the build without the head gate, two of the
  sixteen enables missed setup (-1.8 and -13.6 ps, ``make gate-paths-tile``),
  so by the rule for allocator paths the matrices stay ungated. On the
  build before, all sixteen had kept 12.2 ps or more.

Flops behind a gate (``make clock-gating`` on the final netlists): 2,560 of
4,511 in the tile (56.8%, from 38.3%) through 66 gates, 9,940 of 10,472 at the
top (94.9%, from 91.0%), and 65.3% of the block (from 50.2%).

Checks of the enables
---------------------

All on the final RTL (cc3251e) unless a figure says otherwise.

- ``make gate-proof`` pairs every register of the gated RTL with release
  1.2's (bb34105) by name, models each gate as a load enable and proves by
  induction that every register stays equal: the tile in 320 s (16,141 of
  16,141 signals, 66 gates over 2,560 flops), the three top modules in 2 s
  each. With the read data gate's non-zero term left out, the 32 ``cfg_rdata``
  bits stay unproven and a search finds an output that differs in cycle 4
  (``make gate-proof-selftest``).
- ``make bench-gate-reset`` binds a watch to every module with gated reset
  banks and runs the resets (two seeds), power and rail-loss runs in four
  states: all 212 enables read 1 in every reset cycle. With the reset term
  left out of the output select's enable, the run fails with that enable
  unknown and then 0 (``make bench-gate-reset-selftest``).
- ``make bench-figures`` holds all fourteen runs to release 1.2's cycle counts
  and figures. They are equal, 7.171 and 7.128 flits a cycle on the workload.
- ``make gate-paths-tile`` and ``gate-paths-top`` judge each new gate on the
  first tree, with propagated clocks and the SDC's 5% derates: all 42 tile
  gates and 12 top gates keep setup and hold on their enables and on every
  path into or out of their banks, the tightest enable at 35.0 ps (the read
  gate). With every path 400 ps short the judgement fails
  (``make gate-paths-selftest``).
- The four-state netlist simulations of power-up and rail loss
  (``make netsim-ci``) pass on the final netlists. They failed twice on the
  way: on the head gate (above), and on the top's read data copies, which
  loaded unknown data in the loss window and then held their gates unknown
  through their own non-zero term. The copies are now also clocked while
  their tile is clamped, so they load the clamps' zeros once the clamps
  close. In fabric_off they therefore hold 0, which the mode's constraints
  now state, because timed as data their path into the bridge read -5.9 ps
  at SS in that mode alone.

The age compares (896 flops, 54 to 64% duty at the workload) stay ungated
(design review, finding P1). An enable on head changes alone misses the age
steps at which a stale head's wait saturates, and an enable that covers them
needs an invariant on the compares' inputs of the cycle before, which the
induction above cannot express.

Power
-----

Sign-off's power at TT over the workload window (the tile's ``--record``
run on cc3251e), and the idle power of the ``regs`` run from 7600 to 7920 ns
(``make power-idle`` on the same layouts):

=================================  ===========  ===========  ===========
Tile                               Release 1.2  Reference    Release 1.3
=================================  ===========  ===========  ===========
Workload, total (mW)               18.295       17.985       17.627
Clock network                      2.476        2.348        2.692
Registers                          5.782        5.783        5.090
Combinational                      10.038       9.854        9.845
Leakage                            0.113        0.114        0.106
Idle, tile (mW)                    6.702        not run      5.218
Idle, top's own cells (mW)         5.718        not run      4.945
=================================  ===========  ===========  ===========

With the queue heads and the priority matrices gated as well, the tile read
17.609 mW at the workload and 4.161 mW at idle (clock 1.833, registers 2.075
mW). We expected about 1.1 mW off the registers at the workload from all the
gates, less 0.2 mW for the gates themselves. The kept gates took 0.69 mW off
the registers, but the clock network grew by 0.34 mW against the reference:
the gates, and the tree that each gate gets below it. The tile reads 2.0%
below the reference and 3.7% below release 1.2, against the goal of 10%.
Idle power fell by 22% against the goal of a half; the ungated compares and
priority matrices and the clock trunks make up most of what is left. The top's
own cells meet their idle target.

Attempts at the tile's goal
---------------------------

1. Gating, above: 17.61 mW with every candidate bank gated, 17.63 mW as kept.
2. The clock tree's own power: leaf clusters of up to 40 registers. The
   builder made 187 leaf buffers against 190, because the clusters' span binds
   before their count, and the tile read 17.14 mW. The clock network gained
   only 0.10 mW; the rest, 0.37 mW, is in the combinational group and comes
   from another repair of the same logic. Not kept, because the setting does
   not cause the saving.
3. Sizing: ``repair_timing -recover_power`` on the tile's global routes, with
   15 ps kept in hand. The repair took the step back (setup at -3.9 ps there),
   so nothing changed. The tile has no slack to trade at this stage.

The goals stay open in ``signoff/pending`` with the kept figure, 17.63 mW.
The workload keeps every output busy in about 90% of cycles, so most gated
banks load in most cycles, and the crossbar's data paths toggle with random
payloads whatever is gated.

Not run: the whole sign-off of the build with every candidate gated, and the
reference's idle power.
