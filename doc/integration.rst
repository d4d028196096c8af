Pathein-XBAR integration notes
==============================

Pathein-XBAR is delivered as one hard block, ``pathein_xbar``, about 345 by
230 um on ASAP7, with the eight switch tiles inside it as hardened
sub-blocks. It sits between the 16 shader clusters, whose ports lie on its
south edge, and the 16 L2 slices, whose ports lie on its north edge. The
clocks, resets, APB, power handshake and scan ports enter near the south-west
corner. The ports and their rules are given in *Pathein-XBAR interface*.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed tools.

=============  ===================================================================
View           Content
=============  ===================================================================
GDS            layout of the top merged with the eight tiles
LEF            abstract of the block with its pins, obstructions and power
Liberty        timing model of the block, one file per corner
Netlist        Verilog netlists of the top and of the tile
SPEF           extracted parasitics of the top and of the tile
SDC            constraints for the modes func, fabric_off and shift
UPF            power intent, PD_TOP on VDD and PD_TILE on VDD_XB
=============  ===================================================================

The SDC counts the port budgets from the mean clock arrival at the edge
registers, with the driver and load given in *Pathein-XBAR design
specification*, section Port budgets. The chip's budgets for the cluster and
slice paths must match these assumptions, or the ports must be timed again
with the chip's figures.

Rails
-----

The block has two supplies and a common ground.

- VDD is always on. It feeds the top's cells, which include the clamps, the
  tile clock gates, the power controller and the registers.
- VDD_XB is switched by the board regulator and feeds only the eight tiles.

The bump pattern is given in *Pathein-XBAR design specification*, section
IR drop. The package must connect every bump of the block, because the
IR-drop figures assume all of them.

A normal power-down and power-up of the fabric runs as follows:

1. Software writes FAB_CTRL.on = 0.
2. The block drains both networks and raises ``xb_off_ready``.
3. The board removes VDD_XB and lowers ``xb_power_good``.
4. Software writes FAB_CTRL.on = 1 when the GPU wakes. The write can come at
   any time after step 1.
5. The board restores VDD_XB and raises ``xb_power_good`` once the rail is
   within its range.
6. The block powers the tiles up and raises ``xb_ready`` and
   ``xb_rsp_ready``.

The board must keep these rules:

- Remove VDD_XB only while ``xb_off_ready`` is high, and keep it on otherwise.
- Once ``xb_off_ready`` has risen, cycle the rail. The block does not power
  the fabric up again until it has seen ``xb_power_good`` low.
- A core reset drops ``xb_off_ready``. If the rail has not been removed by
  then, it must stay on.
- Hold ``xb_power_good`` low for at least 3 ``core_clk`` cycles, and keep
  VDD_XB on for at least 4 ``core_clk`` cycles after raising
  ``xb_power_good``.
- Keep VDD_XB on during scan test, because ``test_mode`` opens the clamps and
  the tile chains run through the tiles.

An unexpected fall of ``xb_power_good`` is handled by the block, but the flits
in flight are lost and FAB_STATUS.PG_LOST is set.

Clocks and resets
-----------------

================  ============================  ===========================================
Pin               Frequency                     Notes
================  ============================  ===========================================
``core_clk``      1.2 GHz, 100 MHz in shift     insertion and skew limited inside the block
``apb_clk``       up to 200 MHz, 100 MHz in     asynchronous to ``core_clk``
                  shift
================  ============================  ===========================================

The core clock's insertion delay is held within the limit in *Pathein-XBAR
design specification*, section Clocking, at every corner, so that the chip can
balance it with the cluster and L2 clocks. Both clocks enter at the south-west
corner.

``core_rst_n`` and ``apb_rst_n`` can be asserted asynchronously and are
released through synchronizers inside the block. The chip's reset logic must
hold each one for at least its minimum length, given in *Pathein-XBAR
interface*, section Resets. The two resets can be applied in any order and
alone.

Endpoint obligations
--------------------

The cluster and slice designs must follow *Pathein-XBAR interface*, section
Packets and credits. The points that most often matter in integration are:

- Credits are reloaded to ``DEPTH`` while ``xb_link_rst`` is high, and a packet
  starts only with credits for all of its flits.
- Clusters watch ``xb_ready`` and slices watch ``xb_rsp_ready``, within the
  stated reaction time.
- Clusters must consume replies whatever the state of their own requests.
  Otherwise the drain of the fabric can hang.
- After ``xb_link_rst`` the endpoints drop unconsumed and partial packets
  without returning credits, and begin with a header.
- Endpoint outputs are registered.

A tile register access outside the running state completes with
``apb_pslverr``. The tile registers lose their contents whenever the fabric is
off.

Scan
----

Scan is muxed-D with 80 chains, 64 through the tiles and 16 in the top,
mapped to ``scan_in`` and ``scan_out`` as in *Pathein-XBAR interface*, section
Block ports. Their lengths are given in *Pathein-XBAR hand-off notes*,
section Scan. Each chain has a single clock. The chains of the APB domain
shift on ``apb_clk`` and the others on ``core_clk``, both at 100 MHz.

In scan test ``test_mode`` is held at 1, which opens the clamps and enables
the tile clock gates, and ``scan_en`` selects shift. ``scan_en`` is also the
test enable of every clock gate in the block. In functional operation both
are held at 0.
