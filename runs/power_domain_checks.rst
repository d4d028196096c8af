Power-domain checks at DEPTH 3
==============================

The fabric power simulation and the clamp check were made strict for the
changes of 279ae1e (flit banks loaded with valid or while clamped, tile scan
outputs held at 0 outside test, reset or reset load for the command
registers). Both now run on the RTL as well as on netlists.

What the checks require
-----------------------

The power simulation starts with every register unknown. From the cycle in
which ``core_rst_n`` rises (both resets have then acted) to the end of the
run, every flop of the top outside the eight tiles and every block output,
``scan_out`` included, must be known at every falling clock edge, with the
rail off and on, before and after each power-up. In the RTL runs every tile
register is also set unknown whenever the rail is removed, so that each
power-up starts from tiles that hold only what their reset gives them. The
register list is generated from the elaborated RTL or from the netlist
(10,472 flops either way).

The only exemption is the window after an unexpected loss of
``xb_power_good``. We count the rising edges of ``core_clk`` from the fall,
edge 1 being the first at which the synchronizer's first flop takes the low
level. The clamps close from the synchronized value after edge 2.

- Registers fed by the tiles through the clamps (link source stages, egress
  banks, credit and register bus stages) load unknowns at edges 1 and 2.
- The link target stages and the drain flags, one register further, load
  unknowns at edges 2 and 3. Every register is known from edge 4 on.
- ``cl_rsp_valid``, ``cl_rsp_flit``, ``sl_req_valid``, ``sl_req_flit``,
  ``cl_req_credit`` and ``sl_rsp_credit`` can be unknown in the cycles that
  begin at edges 1 and 2, and are known from edge 3, where ``xb_link_rst``
  rises. All other outputs stay known throughout.

The bench fails when the window seen differs from this statement in either
direction. In simulation the first flop always takes the level at the first
edge after the fall. On silicon it can resolve one edge later, which moves the
whole window by one cycle.

The clamp check now takes the power domains and isolation strategies from the
UPF. Each strategy's isolation signal is traced in the elaborated RTL to the
registers and ports behind it, because synthesis renames the enable nets.
Those must be always-on registers or ``test_mode``, must exist in the netlist,
and must be exactly what drives the other input of every clamp on the
strategy's ports. Every output of every tile in the switched domain must be
covered by one strategy, and its only loads must be clamps. The UPF now has
two strategies per tile: the data, credit and register bus outputs on
``g_tile_port[n]/u_port/clamp_enable``, and ``scan_out`` on ``test_mode``.

Runs
----

Sequences: ``power`` powers up three times (from reset, after a drain that
starts with packets in flight and gets a wake request while the endpoints
hold their credits, and after a drain with the wake request written in OFF
before the rail falls). ``loss`` removes the rail and ``xb_power_good``
together during traffic, 100 ps and 600 ps after a rising edge, and powers up
after each loss. Seed 7, DEPTH 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Cycles checked (rail off, in a loss window)
     - Packets made, arrived, lost
     - Cycles with an unknown output, register
     - Result
   * - power
     - RTL of 279ae1e
     - 1,219 (417, 0)
     - 768, 768, 0
     - 0, 0
     - PASS
   * - loss
     - RTL of 279ae1e
     - 965 (504, 6)
     - 960, 915, 45
     - 0, 0
     - PASS
   * - power
     - synthesized top netlist, final tile netlist
     - 1,219 (417, 0)
     - 768, 768, 0
     - 0, 0
     - PASS
   * - loss
     - synthesized top netlist, final tile netlist
     - 965 (504, 6)
     - 960, 915, 45
     - 0, 0
     - PASS
   * - power
     - RTL of ef721f8
     - 1,181 (417, 0)
     - 768, 768, 0
     - 0, 1,181
     - FAIL, 4,724 failures
   * - loss
     - RTL of ef721f8
     - 936 (503, 6)
     - 960, 940, 20
     - 3, 930
     - FAIL, 3,725 failures

Both losses on the RTL of 279ae1e and on the netlists gave the window of the
statement exactly::

   rail lost 100 ps after the rising edge of cycle 315
   loss 1: unknown outputs after edges 1 to 2, unknown registers after edges 1 to 3
   rail lost 600 ps after the rising edge of cycle 669
   loss 2: unknown outputs after edges 1 to 2, unknown registers after edges 1 to 3

The packets lost were those started before a loss and not delivered by it.
Every other packet arrived once and unchanged, and every packet started
before a drain arrived before ``xb_off_ready`` rose.

The netlist runs used the synthesized top of the same RTL (27,625 cells) with
the final tile netlist. The final top netlist did not exist yet, so the runs
on both final netlists are still to be made with ``make netsim-power``.

The RTL before the change
-------------------------

On the RTL of ef721f8 both runs fail from the first checked cycle. The
command registers beside the tiles, in the register bridge and in the APB
slave have no reset and load only on an access, so they stay unknown until
the first one, and beside tiles that are never accessed for the whole run::

   FAIL 26688 cycle 32: unknown at g_tile_port[0].u_port.cfg_write_q
   FAIL 26688 cycle 32: unknown at g_tile_port[0].u_port.cfg_addr_q[0]
         402 watched nets unknown in this cycle
   ...
   FAIL 251868 cycle 302: scan_out = 0000xxxxxxxxxxxxxxxx
   loss 1: unknown outputs after edges 1 to 2, unknown registers after edges 1 to 98
   30 registers unknown outside the windows:
       g_tile_port[0].u_port.cfg_addr_q in cycles 32 to 967
       u_apb_slave.request_addr_q in cycles 32 to 148
       u_cfg_bridge.command_addr in cycles 32 to 151
   FATAL: tb/netlist/power_tb.sv:840: NETSIM loss FAIL, 3725 failures

``scan_out`` follows the open clamps there, so at a loss it carries the
tile's unknown scan output from the fall itself. With the RTL of 279ae1e no
register or output is unknown outside the window.

Self-tests
----------

``make netsim-selftest-rtl`` needs no layout. Each case must fail:

- ``power_cfg_command_unreset.sed``: the command registers beside a tile load
  only on an access (power run).
- ``power_egress_valid_only.sed``: the egress banks load only with valid
  (loss run).
- ``power_clamp_late.sed``: the clamps close from ``clamps_open`` alone, one
  cycle after the synchronizer, which widens the window by one cycle (loss
  run).
- ``clamps_buffered.sed``: a buffer between a tile pin and its clamp.
- ``clamps_missing_enable.sed``: the UPF names an enable that the design lacks.
- ``clamps_scan_shared.sed``: the UPF puts the scan outputs under the tile's
  clamp enable, as before.

``clamps_good.v`` must pass. All passed as required.

Clamp check on the synthesized top::

   upf: 2 power domains, 8 switched instances, 16 isolation strategies
     iso_u_req_s1_0: port test_mode, register u_power_ctrl.clamps_open_q[0], register u_power_ctrl.u_power_good_sync.stage2
     iso_u_req_s1_0_scan: port test_mode
   clamps: 5072 tile output pins, 5072 loads, 0 unconnected, 0 problems
   PASS every tile output enters the top through a clamp of its isolation strategy

Two successive placements of the top at DEPTH 3, read back from their DEF,
gave the same figures and passed. With the UPF of ef721f8, whose one strategy
per tile covered ``scan_out`` too, the synthesized netlist fails on the 64
scan clamps.

Not checked
-----------

- The late resolution of the ``xb_power_good`` synchronizer is not simulated.
- In the RTL the tile's ``scan_out`` is tied to 0, so an unknown chain end
  after a power-up can only show on the netlists.
- The sign-off command's design check passes with this UPF, but the sign-off
  command does not read UPF, and no other tool here checks its syntax.
