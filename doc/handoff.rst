Pathein-XBAR hand-off notes
===========================

Pathein-XBAR is delivered as the hard block ``pathein_xbar``, which holds eight
copies of the switch tile ``xb_tile`` on the switched rail VDD_XB and the
top's logic on the always-on rail VDD. These notes are for the GPU's
integration and top-level teams. They collect what the block expects from the
chip and what the chip can expect from the block. The ports and their rules
are specified in *Pathein-XBAR interface*, and the structure and budgets in
*Pathein-XBAR design specification*.

Release folder
--------------

``make release`` builds the folder ``build/release`` from committed sources
only. It stops when a source file differs from the last commit, runs both
levels through the flow, writes the block's views, and ends with
``MANIFEST.sha256``, which holds the sha256 of every file in the folder. The
commit is in ``SOURCE_COMMIT``. The manifest can be checked with
``sha256sum -c MANIFEST.sha256``.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``pathein_xbar.v``                  routed netlist of the top, with the tiles as ``xb_tile`` cells
``xb_tile.v``                       routed netlist of the tile
``pathein_xbar.def``                routed layout of the top
``pathein_xbar.gds``                layout of the top with the eight tiles' layout merged
``pathein_xbar.lef``                abstract of the block, with its signal and supply pins
``pathein_xbar_{SS,TT,FF}.lib``     timing model of the block at each corner
``pathein_xbar_{SS,TT,FF}.spef``    extracted wires of the top at each corner
``xb_tile_{SS,TT,FF}.spef``         extracted wires of one tile at each corner
``constraints/*.sdc``               stand-alone constraints of each level, mode and corner:
                                    ``pathein_xbar_{func,fabric_off,shift}_{SS,TT,FF}.sdc`` and
                                    ``xb_tile_{func,shift}_{SS,TT,FF}.sdc``
``pathein_xbar.upf``                power intent, PD_TOP on VDD and PD_TILE on VDD_XB
``pins.csv``                        every port with its layer, place, size and die edge
``bumps.csv``                       every bump with its net and place
``bump_feed_points.csv``            the points under each bump's pad where the IR analysis feeds
                                    each supply
``scan_chains.csv``                 every scan chain with its ports, clock, length and inversion
``reports/views.rpt``               the LEF and Liberty views checked against the layout
``reports/gds.rpt``                 the tile layout counted in the merged GDS
``reports/clock_gating.rpt``        the share of flops behind a clock gate at each level
``reports/handoff_sdc.rpt``         each generated SDC compared port by port with the project's
==================================  ==============================================================

The timing models are written from the routed top with its extracted wires,
one corner to a session, with each tile seen through its own model of the
same corner. They are written from the functional constraints without the
input drivers, because the chip drives the clock port from its own tree and
a driver in the constraints would be counted into every arc. The arcs hold
delays without the constraints' 5% derates, so the chip applies its own. The
kit has one extraction rule set, so the three SPEF files of each level hold
the same extraction.

The release checks its views against the layout. The pin names and
directions of the LEF and of the three Liberty models, the bus widths of the
models and the layer, place and size of every LEF pin must match the routed
DEF. The clock-to-output time of ``cl_rsp_valid[0]``, ``sl_req_flit[71]`` and
``xb_ready`` in the SS model must lie within 5 ps of flat timing of both
levels at SS, read with the same constraints and without derates, at the
4 fF load of the constraints. The GDS check counts the eight tile placements
and requires the tile cell to hold its own layout.

The project's SDC takes the mean clock arrival at the edge registers from a
Tcl procedure of the sign-off installation. The hand-off SDC files do not: a
generator (``scripts/handoff/handoff_sdc.py``) times the routed layout with
its SPEF under the project's SDC at each corner, reads each clock's arrival
at the register nearest its mean, and writes one SDC for each level, mode and
corner with that arrival as a number (late for the maximum delays, early for
the minimum) and the clocks propagated. Each file says that it is generated,
from which SDC, corner and layout. Every port budget is written as the
specification's budget plus or minus that arrival, so a port keeps the same
delay from the clock edge. The release times the layout once more under each
generated SDC, and ``reports/handoff_sdc.rpt`` compares every port's input
and output delays and worst setup and hold slack with the project's SDC;
each must agree within 0.1 ps. The numbers hold for this layout only: a
rebuilt layout needs the files generated again (``make handoff-sdc``).

Power sequence
--------------

The board switches VDD_XB, and the block's power controller sequences the
tiles, clamps and link reset around it. The controller's states are listed in
*Pathein-XBAR interface*, section Fabric power.

Power-down:

1. Software writes FAB_CTRL.on = 0.
2. ``xb_ready`` falls. Clusters start no new request packet after their
   reaction time of 4 cycles, and finish the packets they have started.
3. The block waits until the request network is empty, then lowers
   ``xb_rsp_ready``. Slices start no new reply packet after 4 cycles.
4. The block waits until the reply network is empty and no tile register
   access is outstanding. It then closes the clamps, resets the tiles and
   stops their clocks.
5. ``xb_off_ready`` and ``xb_link_rst`` rise. The board may now remove
   VDD_XB, and lowers ``xb_power_good`` when it does.

Wake:

1. Software writes FAB_CTRL.on = 1. The write may come at any time after the
   drain has started and is remembered.
2. The block waits until it has seen ``xb_power_good`` low. The board restores
   VDD_XB and raises ``xb_power_good`` once the rail is within its range.
3. The power-up starts (*Pathein-XBAR interface*, section Power-up).
   UP_RESET holds the tile reset for 16 cycles with the tile clocks running,
   the reset is released, and after 8 more cycles the clamps open.
4. ``xb_link_rst`` falls one cycle later, and ``xb_ready`` and
   ``xb_rsp_ready`` rise in the cycle after that.

``xb_power_good`` is asynchronous and passes a two-flop synchronizer.
``xb_off_ready`` stays high from the end of the drain until the power-up
starts. A core reset lowers it, and the rail must then stay on if the board
has not yet removed it.

The endpoints react to the three status outputs as follows.

======================  ==========================================================================
Signal                  Endpoint behaviour
======================  ==========================================================================
``xb_ready``            Clusters start a request packet only while it is high. After it falls,
                        a packet may still start up to 4 cycles later, and every started packet
                        is finished.
``xb_rsp_ready``        The same for slices and reply packets.
``xb_link_rst``         While it is high, each endpoint reloads ``DEPTH`` transmit credits
                        (``DEPTH`` is 3), discards the received flits it has not consumed and any
                        partial packet without returning their credits, and drives known flit
                        data on its flit outputs. The first flit after it falls is a header.
======================  ==========================================================================

The flit registers at the block's ingress ports load the endpoint's data
throughout the link reset, so that none holds an unknown value once it ends.
Flit data driven as X during the link reset therefore reaches the block's
registers. Clusters must consume replies whatever the state of their own
requests, or the drain can hang, and a slice that withholds credits delays
the drain without bound.

Unexpected loss of the rail
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board must remove VDD_XB only while ``xb_off_ready`` is high. If
``xb_power_good`` falls at any other time after the power-up has started,
the block treats it as an error:

- The clamps close when the synchronizer's output falls, two or three cycles
  after the pin.
- ``xb_ready`` and ``xb_rsp_ready`` are low and ``xb_link_rst`` is high by
  the fifth rising edge of ``core_clk`` after the fall.
- FAB_STATUS.PG_LOST is set, and an outstanding tile register access ends
  with ``apb_pslverr``.
- The block then waits for ``xb_power_good`` and FAB_CTRL.on as after a
  normal power-down.

Flits inside the fabric are lost, and the flit, valid and credit outputs
that the tiles feed are undefined for a few cycles after the fall, in the
window given in *Pathein-XBAR interface*, section Outputs after a rail loss.
A flit consumed inside that window is not protected.

Reset sequence
--------------

``core_rst_n`` and ``apb_rst_n`` are active low, asynchronous at the pins and
synchronized inside. They can be applied in any order and alone.

==============  ====================  ===================================================================
Reset           Minimum length        Effect
==============  ====================  ===================================================================
``core_rst_n``  32 ``core_clk``       Resets the core side, the tiles, the edge and link registers and
                cycles and 4          the power controller. ``xb_link_rst`` rises, the readies and
                ``apb_clk`` cycles    ``xb_off_ready`` fall, and APB accesses end with ``apb_pslverr``.
``apb_rst_n``   4 ``apb_clk`` cycles  Returns the APB side to idle and keeps ``apb_pready`` low. An access
                                      in progress is abandoned.
==============  ====================  ===================================================================

After ``core_rst_n`` rises, the core side leaves reset within 3 core cycles
and the fabric powers up by itself when ``xb_power_good`` is high, because
FAB_CTRL.on resets to 1. Both clocks must run during the core reset, and
``xb_link_rst`` stays high until the power-up reaches UP_LINK. The tile scan
outputs, ``scan_out[63:0]``, are held at 0 whenever ``test_mode`` is low, and
``scan_out[79:64]`` follow the last flop of each top chain.

Register map
------------

The APB slave follows APB3 with a 12-bit byte address. Addresses whose two
low bits are not 0, and addresses outside the map, complete with
``apb_pslverr`` and read data 0.

=======================  ==========  ===========  =========================================================
Address                  Register    Access       Content
=======================  ==========  ===========  =========================================================
0x000                    FAB_CTRL    RW           [0] on, reset 1. Cleared to drain and power the fabric
                                                  down, set to power it up.
0x004                    FAB_STATUS  RO, [8] W1C  [3:0] controller state, [4] ``xb_ready``,
                                                  [5] ``xb_rsp_ready``, [6] ``xb_off_ready``,
                                                  [7] synchronized ``xb_power_good``, [8] PG_LOST
0x008                    AGE_TICK    RW           [7:0] the age counter steps once every AGE_TICK + 1
                                                  core cycles, reset 0
0x00C                    AGE_NOW     RO           [9:0] the age counter
0x800 + 0x100 n + 4 r    tile n, r   as tile      register ``r`` of tile ``n``, 0 to 7, reachable only
                                                  while the fabric runs
=======================  ==========  ===========  =========================================================

The tile registers (flit and blocked-cycle counters, ERROR, STATUS and PARAM)
are listed in *Pathein-XBAR interface*, section Tile registers. They lose
their contents whenever the fabric is off, and a tile access outside RUN
completes at once with ``apb_pslverr``.

Timing
------

=================  =============================  ===================================================
Clock              Frequency                      Notes
=================  =============================  ===================================================
``core_clk``       1.2 GHz (833.3 ps) at SS,      all endpoint, status and scan ports except scan
                   100 MHz in shift               port 79
``apb_clk``        up to 200 MHz, 100 MHz in      APB ports and scan port 79, asynchronous to
                   shift                          ``core_clk``
=================  =============================  ===================================================

The port budgets are external delays, counted from the mean arrival of the
clock at the block's edge registers. Each data port is assumed to be driven
by a ``BUFx2_ASAP7_75t_R`` and to drive 4 fF. The constraints add 25 ps of
setup and 8 ps of hold uncertainty and derate cells and wires by 5%.

=======================================================  ===========  =======================================
Ports                                                    External     Left inside the block
=======================================================  ===========  =======================================
``cl_req_*``, ``cl_rsp_*``                               375 ps       433 ps
``sl_req_*``, ``sl_rsp_*``                               330 ps       478 ps
``xb_ready``, ``xb_rsp_ready``, ``xb_link_rst``,         375 ps       433 ps
``xb_off_ready``
``apb_p*``                                               2.5 ns       2.475 ns on ``apb_clk``
``xb_power_good``, ``core_rst_n``, ``apb_rst_n``         none         300 ps to the first synchronizer stage
``scan_in``, ``scan_out`` (shift)                        2 ns         at 10 ns
=======================================================  ===========  =======================================

The core clock's insertion delay, from the ``core_clk`` pin to every
register of the top and the tiles, is limited to 650 ps at every corner, and
the flat skew over those registers to 120 ps. The ingress flit banks and
their valid registers (``u_cl_req`` and ``u_sl_rsp`` of each edge) are built
ahead of the mean on purpose, the flit banks by 35 ps and the valid registers
by 30 ps, and are the block's earliest registers. The clock of each
second-stage tile passes two buffers after its gate, so its registers are the
block's latest.

=======  ============================  ============================  =================
Corner   Insertion, earliest to        Flat skew                     Run
         latest register
=======  ============================  ============================  =================
SS       402.2 to 477.2 ps             74.9 ps                       signoff_clean_1_4
TT       315.4 to 371.6 ps             56.3 ps                       signoff_clean_1_4
FF       268.4 to 316.8 ps             48.4 ps                       signoff_clean_1_4
=======  ============================  ============================  =================

Bumps and rails
---------------

The block has two supplies and a common ground. Both supplies run at the same
voltage, 0.7 V at TT, 0.63 V at SS and 0.77 V at FF, so no level shifters
are needed.

======  ===========  ===================================================================
Net     State        Feeds
======  ===========  ===================================================================
VDD     always on    the top's cells, including the clamps, the tile clock gates, the
                     power controller and the APB block
VDD_XB  switched     the eight tiles only
VSS     ground       both
======  ===========  ===================================================================

Bumps sit on a 50 um grid centred on the die, with 16 um pads, and carry the
nets roughly in proportion to their current. Bump ``(i, j)`` carries VSS
where ``i + j`` is even, the corners among them. Of the other bumps, those on
the column over the central channel, on the east edge column and at the north
and south ends of the second column from the west carry VDD, and the rest
VDD_XB. The M8 and M9 straps repeat every 10 um in
groups of one strap of each net, with one group centred under each bump row
and column, and the block's supply pins are these straps. The package must
connect every bump, because the drop analysis feeds each net at all of its
bumps. ``bumps.csv`` gives each bump's net and the centre of its pad, and
``bump_feed_points.csv`` the points along the straps under each pad at which
the analysis feeds it.

The drop limit is 3% of each supply at 1.25 times the power of the peak
workload (the testbench's ``+test=workload``), shared as 2.1% in the top's
grid and 0.3% inside a tile.

================================  ======================  ===================
Figure                            Value                   Run
================================  ======================  ===================
Bumps of VDD, VDD_XB, VSS         7, 10, 18               grid_bumps
Power at TT, workload             172.75 mW               signoff_clean_1_4
Static drop, VDD                  1.34% (top grid)        signoff_clean_1_4
Static drop, VDD_XB (sign-off)    3.59% + 0.29% tile      signoff_clean_1_4
Static drop, VSS (sign-off)       2.60% + 0.33% tile      signoff_clean_1_4
VDD_XB, tile's own contact map    1.74% + 0.29% tile      repairs_1_4
VSS, tile's own contact map       1.19% + 0.33% tile      repairs_1_4
================================  ======================  ===================

Sign-off's drop solver feeds all of each tile's current in at the middles of
its M6 pin strips, which crowds it onto the few straps there, and reads
VDD_XB and VSS above the 2.1% share. With each contact drawing the current
that the tile's own drop run sends through it, the top's grid meets its share
on every net, and at 1.25 times the power with the tile's own drop VDD_XB
reads 2.55% and VSS 1.90% against 3%. The tile's own VSS drop, 0.33%, is
above its 0.3% share at a cell on its east edge, beyond the last VSS contact
column of the top's straps. The package should still assume the higher
figure where a tile's current crowds toward its middle.

Scan
----

Scan is muxed-D on every flop except the synchronizers, with 80 chains. Bit
``8n + c`` of ``scan_in`` and ``scan_out`` is chain ``c`` of tile ``n`` (tiles
numbered as in *Pathein-XBAR interface*, section Register map), and bit
``64 + k`` is top chain ``k``. Chain 79 holds the flops of ``apb_clk`` and
shifts on that clock, and every other chain shifts on ``core_clk``.

================  =========  =========  ======================================================
Phase             scan_en    test_mode  Notes
================  =========  =========  ======================================================
Shift             1          1          both clocks at up to 100 MHz
Capture           0          1          clamps held open, tile clock gates enabled
Functional        0          0          ``scan_out[63:0]`` held at 0
================  =========  =========  ======================================================

``test_mode`` opens the clamps and enables the tile clocks, so VDD_XB must be
on during scan test. ``scan_en`` is also the test enable of every clock gate
in the block. A scan flop's only output is inverted, so a chain with an odd
number of flops and inverters gives the complement of its input.
``scan_chains.csv`` lists for each chain its ports, its clock, its length,
the tile chain it passes and whether it inverts. It is traced from the
routed netlists through the SI and output connections of each flop.

================================  ==================  ===================
Figure                            Value               Run
================================  ==================  ===================
Tile chain length                 at most 564 flops   release_1_4
Top chain length                  at most 692 flops   release_1_4
Flops without scan                12 synchronizers    release_1_4
================================  ==================  ===================

Clock gating
------------

The tile's entry data registers, counters, queue tails, read and output
selects, claim owners and read data, and the top's flit registers of the edge
and link stages, tile command and read data registers and the bridge and APB
registers are loaded through clock gates (``ICGx1_ASAP7_75t_R``, test enable
on ``scan_en``). Every tile clock also passes a gate at the top, which stops
the tile only while the fabric is off. ``reports/clock_gating.rpt`` gives the
share of flops behind a gate at each level and the reason for every ungated
register bank. Most ungated flops take a new value in nearly every cycle
(valids, credits, queue state, allocator compares) or belong to banks too
small for a gate. The queue heads and the priority matrices have an enable
but stay ungated (*Pathein-XBAR design specification*, section Release 1.3).

================================  ==================  =================
Figure                            Value               Run
================================  ==================  =================
Flops behind a gate, tile         56.8%               signoff_clean_1_4
Flops behind a gate, top          94.9%               signoff_clean_1_4
Flops behind a gate, block        65.3%               signoff_clean_1_4
================================  ==================  =================

Known limitations and open items
--------------------------------

- Flits in flight are lost on an unexpected rail loss, and some outputs are
  undefined for a few cycles, as described above. This is an error case.
- A slice that withholds credits delays the drain without bound, because
  the request network is empty only once the slices have consumed every
  request.
- The tile registers are not retained while the fabric is off.
- The generated SDC files hold the clock arrivals of this layout as
  numbers, as described under Release folder.
- The timing models hold no derates and no timing exceptions, and cover only
  the paths through the block's ports. Paths between the block's own
  registers, and the clock-domain crossings inside it, are closed by the
  block's own sign-off, not by the models.
- The three SPEF files of each level hold one extraction, because the kit
  has a single rule set.
- The block is not signed off. In release 1.4's ``make signoff``
  (``signoff_clean_1_4``) every failed item is on the pending list: the
  tile's power goal and its own VSS drop (0.33% against 0.3% at its east
  edge), and at the top the static drop of sign-off's solver, which feeds
  each tile at its strip middles (with the tiles' own current at the
  contacts every net meets its share, as described under Bumps and rails),
  the block's power goal, the top's mutants and the throughput on packets of
  1 to 3 flits at ``DEPTH`` 3 (4.19 flits a cycle against 6.4). The timing
  models and figures here come from that layout.
- The TT corner's insertion delay and skew (371.6 ps latest, 56.3 ps) come
  from the flat check (``signoff_clean_1_4``), with the one extraction of
  each level.
