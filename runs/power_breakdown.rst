Power of release 1.2, measured first
====================================

Release 1.3 recovers power by clock gating without changing a cycle of
behaviour (*Pathein-XBAR design specification*, section Release 1.3). Its
changes are chosen from three measurements of release 1.2, made here with the
project's own scripts so that the reference build and the gated build can be
measured the same way:

- the power of each level by sign-off group and by unit, from sign-off's power
  run of the workload window at TT;
- the idle power of a tile and of the top's own cells over one named window;
- the enable duty of every register bank, at the workload and at idle.

The inputs were release 1.2's ECO databases (the tile's and the top's
``final.v``, ``final.def`` and ``final.spef``, the tile's LEF and TT Liberty)
and sign-off's power runs of ``xb_tile_claim`` and ``pathein_xbar_claim``
from ``make signoff`` on a clean clone (`signoff_clean_1_2
<signoff_clean_1_2.rst>`_). The RTL of the simulations is the main line's,
which is release 1.2's with the claim fix folded in.

We ran, with the folders named on the command line::

    make POWER_TILE_SIGNOFF=... POWER_TOP_SIGNOFF=... POWER_TILE_DIR=... POWER_TOP_DIR=... \
        power-breakdown power-duty power-idle power-idle-selftest

Breakdown by group and unit
---------------------------

The groups are sign-off's own figures. Sign-off's leakage is not a group of
its own but a part of the other three, so the three add up to the level's
power.

.. list-table:: Groups, workload window at TT (mW)
   :header-rows: 1

   * - Group
     - Tile
     - Top's own cells
   * - Clock network
     - 2.476 (13.5%)
     - 7.393 (22.5%)
   * - Registers
     - 5.782 (31.6%)
     - 12.893 (39.2%)
   * - Combinational
     - 10.038 (54.9%)
     - 12.592 (38.3%)
   * - Leakage, within the three above
     - 0.113
     - 0.089
   * - Total
     - 18.295
     - 32.879 (179.242 less 146.363 of tiles)

``scripts/power/breakdown.py`` takes each instance's power from sign-off's
``instances.tsv`` and puts it in a unit:

- Flops, clamps and every cell whose name carries a unit's path (such as
  ``u_allocator.g_input[3].``) go to that unit by name.
- The clock network is traced from the clock ports through buffers,
  inverters and clock gates to the flops. It comes out equal to sign-off's
  clock group at both levels.
- Every other cell is flat-named (repair buffers, synthesized logic). Its
  output cone is followed forward to the endpoints it reaches: flops, named
  cells, clock-gate enables (which count for the unit of the bank they gate),
  tile pins at the top and the level's outputs. A flop's scan input is not an
  endpoint, because through it a cone would reach whatever flop is next on the
  chain. The cell's power is split over
  the units in proportion to the endpoints it reaches in each. A cell that
  feeds a tile input only through buffers goes to the unit of the register
  that drives it.
- A cell that reaches no endpoint, or only a scan output, stays unattributed.

The script also checks that the instances add up to sign-off's power of the
level's own cells, and fails otherwise.

.. list-table:: Tile units, workload window at TT (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Total
     - Share
   * - Input ports (buffers, queue state)
     - 1.954
     - 1.976
     - 3.930
     - 21.5%
   * - Allocator input stage
     - 1.093
     - 1.737
     - 2.830
     - 15.5%
   * - Allocator output stage
     - 1.303
     - 2.462
     - 3.765
     - 20.6%
   * - Allocator rest (claim, lock, hold)
     - 0.309
     - 0.463
     - 0.772
     - 4.2%
   * - Output ports
     - 0.246
     - 3.253
     - 3.499
     - 19.1%
   * - Register unit
     - 0.876
     - 0.146
     - 1.022
     - 5.6%
   * - Clock network (buffers and gates)
     - --
     - 2.476
     - 2.476
     - 13.5%
   * - Unattributed
     - --
     - 0.001
     - 0.001
     - 0.0%

In the tile, 4,490 flops (5.73 mW) were placed by name, 241 clock cells by
the clock trace and 35,667 cells (10.09 mW, 55.2%) by their cones. The
tile-level flops ``age_ref``, ``age_limit`` and ``stage_select`` have no unit
in their names and went with their cones, mostly to the input ports.

.. list-table:: Units of the top's own cells, workload window at TT (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Total
     - Share
   * - Edge registers
     - 5.976
     - 6.244
     - 12.220
     - 37.2%
   * - Link stages
     - 5.978
     - 3.973
     - 9.951
     - 30.3%
   * - Clamps
     - --
     - 1.941
     - 1.941
     - 5.9%
   * - Tile ports
     - 0.625
     - 0.128
     - 0.752
     - 2.3%
   * - APB slave and bridge
     - 0.179
     - 0.009
     - 0.187
     - 0.6%
   * - Power controller
     - 0.053
     - 0.205
     - 0.258
     - 0.8%
   * - Age counter
     - 0.079
     - 0.039
     - 0.118
     - 0.4%
   * - Reset synchronizers
     - 0.004
     - 0.000
     - 0.004
     - 0.0%
   * - Clock network (buffers and gates)
     - --
     - 7.393
     - 7.393
     - 22.5%
   * - Unattributed
     - --
     - 0.054
     - 0.054
     - 0.2%

At the top, 15,544 cells (14.83 mW) were placed by name, 817 by the clock
trace and 30,922 (10.65 mW, 32.4%) by their cones. Every cell reached an
endpoint. The unattributed 0.054 mW are the shares of cells whose cones
reach a scan output.

Idle power
----------

Idle is the fabric on, both clocks running and no input offering. We took
the bench's ``regs`` run from 7600.0 to 7920.0 ns, 383 cycles of
``core_clk``. There the age tick is back at 0 (the age counter steps in every
cycle, as in the workload), the stamp probes of the run have left the fabric,
and no cluster or slice valid is high and no APB access is made from 7591 to
7926 ns. Every build must be measured over this run and window.

The bench runs with all eight tiles and the top from their final netlists,
every flop starting at a random value, and passes. One dump holds the top's
own nets and those of ``dut.u_req_s1_0`` from 7200 to 8000 ns.
``scripts/power/idle_window.py`` fails unless the dump exists, covers the
window, and shows every valid input of the block low and still through it
(``in_valid`` of the tile, ``cl_req_valid`` and ``sl_rsp_valid`` of the top)
with the block out of reset (the tile's ``rst`` low, the top's ``core_rst_n``
and ``xb_ready`` high). It then writes the density and duty of every net bit
in the window, which ``scripts/power/idle_power.tcl`` sets on every pin of
the net before ``report_power`` at TT (LVT, RVT and SLVT Liberty) with the
final SPEF and propagated clocks.

.. list-table:: Idle power at TT, regs run 7600.0 to 7920.0 ns (mW)
   :header-rows: 1

   * - Group
     - Tile (``u_req_s1_0``)
     - Top's own cells
   * - Clock network
     - 2.187
     - 3.895
   * - Registers
     - 4.257
     - 1.554
   * - Combinational
     - 0.257
     - 0.269
   * - Leakage, within the three above
     - 0.141
     - 0.107
   * - Total
     - 6.702
     - 5.718

All 41,137 nets of the tile and 54,873 net bits of the top were annotated
(169,784 and 151,118 pins). The tile's idle power is 37% of its workload
power and almost all of it is clocking: the clock tree and the clock pins of
the 2,783 ungated flops. At the top, 91% of the flops are gated and the idle
figure is mostly the tree to the gates.

``make power-idle-selftest`` runs the window check on a dump that does not
exist (``tests/cases/power_idle_missing.vcd``) and on the window of the
stamp probes in the same run, 7300.0 to 7600.0 ns
(``tests/cases/power_idle_busy.window``), for both levels. Each failed as it
must::

    FAIL idle window: no activity file tests/cases/power_idle_missing.vcd
    FAIL idle window: traffic in the window pathein_xbar_tb.dut.u_req_s1_0 7300.0 to 7600.0 ns, 3 valid events
    FAIL idle window: traffic in the window pathein_xbar_tb.dut 7300.0 to 7600.0 ns, 3 valid events

As a check of the method, the same scripts were run by hand on a netlist
dump of the workload run over sign-off's window, 346.1 to 1597.1 ns (the
window check fails there, as it should, but still writes the activity).

.. list-table:: Workload window, these scripts against sign-off (mW)
   :header-rows: 1

   * - Group
     - Tile, here
     - Tile, sign-off
     - Top's own, here
     - Top's own, sign-off
   * - Clock network
     - 2.525
     - 2.476
     - 7.485
     - 7.393
   * - Registers
     - 5.811
     - 5.782
     - 12.974
     - 12.893
   * - Combinational
     - 10.061
     - 10.038
     - 11.277
     - 12.592
   * - Total
     - 18.397
     - 18.295
     - 31.736
     - 32.879

The tile agrees within 0.6%. The top's own cells read 3.5% low, all of it in
the combinational group. That gap was not traced. It should be kept in mind
when the top's idle figure is compared with anything but this script's own
figure on another build.

Enable duty
-----------

``scripts/power/duty.py`` reads an RTL dump of the whole block for each
window and, for every register bank of both levels (banks named as the
clock-gating report names them), counts the cycles of the bank's clock in
which its value changes. A correct enable must be high in at least those
cycles, so that share is the least duty any enable can have. The dumps come
from the RTL bench (``workload`` over sign-off's window, 1,500 cycles, and
``regs`` over the idle window, 383 cycles). The duty of a bank is given as the
mean over its copies (such as the eight inputs' ``head_index``), which is
what per-copy gates would see, and for the bank as one. The tile's figures
are those of ``u_req_s1_0``, with the largest over the eight tiles beside
them. The full tables, sorted by flops times (1 - duty), are in
``build/power/duty.rpt``.

.. list-table:: Largest ungated tile banks, by flops times (1 - workload duty)
   :header-rows: 1

   * - Bank
     - Flops
     - Workload, per copy (most of 8 tiles)
     - Workload, bank as one
     - Idle
   * - ``u_allocator.g_input[*].u_priority.recent[*]``
     - 224
     - 41.3% (41.5%)
     - 99.5%
     - 0.0%
   * - ``u_allocator.g_output[*].u_priority.recent[*]``
     - 224
     - 42.2% (42.5%)
     - 99.7%
     - 0.0%
   * - ``u_allocator.g_input[*].u_compare.equal[*]``
     - 224
     - 53.9% (54.7%)
     - 99.7%
     - 0.0%
   * - ``g_input[*].u_input.tail_index[*]``
     - 128
     - 24.6% (24.7%)
     - 91.4%
     - 0.0%
   * - ``u_allocator.g_input[*].u_compare.greater[*]``
     - 224
     - 63.8% (64.4%)
     - 100.0%
     - 0.0%
   * - ``g_input[*].u_input.entry_next[*]``
     - 48
     - 3.1% (3.4%)
     - 22.2%
     - 0.0%
   * - ``g_input[*].u_input.head_index[*]``
     - 128
     - 70.9% (71.8%)
     - 100.0%
     - 0.0%
   * - ``g_input[*].u_input.head_valid[*]``
     - 64
     - 49.1% (50.6%)
     - 99.4%
     - 0.0%
   * - ``u_regs.cfg_rdata[*]``
     - 32
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``g_output[*].u_output.select[*]``
     - 64
     - 71.8% (72.0%)
     - 100.0%
     - 0.0%
   * - ``u_allocator.claim_owner[*]``
     - 64
     - 72.1% (73.3%)
     - 72.1%
     - 0.0%
   * - ``u_regs.out_flits[*]``
     - 256
     - 99.9% (100.0%)
     - 99.9%
     - 0.0%
   * - ``u_regs.in_blocked[*]``
     - 256
     - 100.0% (100.0%)
     - 100.0%
     - 0.0% (100.0% in one tile)
   * - ``u_allocator.g_output[*].u_compare.equal[*]``
     - 224
     - 98.7%
     - 100.0%
     - 0.5%
   * - ``u_allocator.g_output[*].u_compare.greater[*]``
     - 224
     - 99.2%
     - 100.0%
     - 0.5%
   * - ``age_ref[*]``, ``age_limit[*]``
     - 20
     - 100.0%
     - 100.0%
     - 100.0%

The gated entry data (1,728 flops) changes in 15.0% of cycles per entry at
the workload and never at idle. Nearly every ungated tile bank is still at
idle, so at idle a bank-wide enable would stop almost all of the 2,783
ungated flops. The age-compare banks are held back by design review finding
P1 whatever their duty, and ``age_ref`` and ``age_limit`` follow the age
counter in every cycle.

.. list-table:: Largest ungated banks of the top, by flops times (1 - workload duty)
   :header-rows: 1

   * - Bank
     - Flops
     - Workload, per copy
     - Workload, bank as one
     - Idle
   * - ``g_tile_port[*].u_port.cfg_rdata_q[*]``
     - 256
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``g_edge[*].u_cl_req.flits_left[*]``, ``u_sl_rsp.flits_left[*]``
     - 64
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_apb_slave.prdata_q[*]``, ``request_wdata_q[*]``
     - 64
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_cfg_bridge.command_wdata[*]``, ``response_rdata_q[*]``
     - 64
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_apb_slave.request_addr_q[*]``, ``u_cfg_bridge.command_addr[*]``
     - 24
     - 0.0%
     - 0.0%
     - 0.0%
   * - Edge and link ``valid_q`` and ``credit_q``
     - 256
     - 50.6% to 57.0%
     - 100.0%
     - 0.0%

The workload window makes no APB access, so the APB and bridge registers and
``cfg_rdata_q`` read 0.0% there. Their duty under register traffic is not
measured by either window.

What was estimated or left out
------------------------------

- The unit split of flat cells is an estimate. It follows cones, not the RTL,
  and splits a shared cell by the number of endpoints it reaches in each
  unit. 55% of the tile's power and 32% of the top's own was placed this way.
  0.001 mW of the tile and 0.054 mW (0.2%) of the top's own cells stayed
  unattributed.
- The breakdown takes sign-off's per-instance power and does not recompute
  it. Sign-off's activity of the tile is that of ``u_req_s1_0``.
- The idle figures are of one tile (``u_req_s1_0``) and one window. Reply and
  second-stage tiles were not measured at idle. The tiles' Liberty view
  carries no power, so the top's macro group reads 0 and only the top's own
  cells are counted there.
- On the workload window the same scripts read the top's own cells 3.5%
  below sign-off, in the combinational group. The cause was not found.
- Duty is counted per RTL variable. Where several registers share one vector
  (``u_regs.out_flits`` and ``u_regs.in_blocked``, eight 32-bit counters each,
  and ``u_allocator.claim_owner``, eight 8-bit owners), the copy is the whole
  vector, so the figure is the share of cycles in which any of them changes.
  The duty of one counter alone is lower and was not measured.
- The RTL dumps come from the four-state simulator. Changes out of an unknown
  value are not counted, which does not matter inside these windows, as no
  bank is unknown there.

Release 1.3
-----------

The same scripts on release 1.3's layouts (``make power-breakdown`` on the
``--record`` runs of 6a05d93, ``make power-idle`` on the same databases):

===========================  ===========  ===========
Tile unit (mW)               Release 1.2  Release 1.3
===========================  ===========  ===========
Input ports                  3.930        3.851
Allocator input stage        2.830        2.424
Allocator output stage       3.765        3.776
Allocator rest               0.772        0.691
Output ports                 3.499        3.608
Register unit                1.022        0.584
Clock network                2.476        2.692
Total                        18.295       17.627
===========================  ===========  ===========

The top's own cells read 32.19 mW (32.88 in release 1.2): the tile ports fell
from 0.75 to 0.40 mW and the APB slave and bridge from 0.19 to 0.05 mW. At
idle a tile reads 5.22 mW (clock network 1.99, registers 2.95, combinational
0.27) and the top's own cells 4.95 mW. The enable duty of every bank, gated
or not, is in ``build/power/duty.rpt``; the remaining ungated tile banks
with a low duty at the workload are the priority matrices (41 to 42%) and the
input-stage compares (54 to 64%), which stay ungated for the reasons in
``runs/gating_1_3.rst``.
