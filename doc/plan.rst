Pathein-XBAR design specification
=================================

Pathein-XBAR is the GPU's memory crossbar. It connects 16 shader clusters to
16 L2 slices through two independent networks. The request network carries
traffic from clusters to slices and the reply network carries traffic from
slices to clusters, so a reply never waits behind a request. Each network has
two stages of two switch tiles. The switch tile ``xb_tile`` is hardened once
and placed eight times. The top level ``pathein_xbar`` contains the edge
registers, the link pipelines, the isolation clamps, the fabric power
controller and the APB register block.

The tiles sit on the switched rail VDD_XB, which the board turns off when the
GPU idles. The top sits on the always-on rail VDD, so its configuration
survives while the fabric is off. The kit is ASAP7 and the core clock runs at
1.2 GHz (833.3 ps) at the slow corner (SS, 0.63 V, 100 C).

Everything seen at the ports and registers of both levels is specified in
*Pathein-XBAR interface*. This document covers the structure, the floorplan,
the clocks and the derivation of the main sizes and margins. Figures marked
"estimate" come from hand calculation and are replaced by the figures of the
runs as these are recorded.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supplies
     - Routing
   * - Tile
     - ``xb_tile``
     - eight, listed below
     - VDD_XB, VSS
     - M1 to M6, pins and power grid up to M6
   * - Top
     - ``pathein_xbar``
     - one
     - VDD, VDD_XB, VSS
     - signals up to M7, M8 and M9 for power

The tile instances are numbered as follows. The number is used for the scan
ports and for the tile register windows.

======  ===============  ========  =======
Number  Instance         Network   Stage
======  ===============  ========  =======
0       ``u_req_s1_0``   request   1
1       ``u_req_s1_1``   request   1
2       ``u_req_s2_0``   request   2
3       ``u_req_s2_1``   request   2
4       ``u_rsp_s1_0``   reply     1
5       ``u_rsp_s1_1``   reply     1
6       ``u_rsp_s2_0``   reply     2
7       ``u_rsp_s2_1``   reply     2
======  ===============  ========  =======

The tile has one parameter, ``DEPTH``, the number of buffer entries per input.
It is accepted from 3 to 10 and set to 3 in this block (see DEPTH choice
below). The top instantiates the tile
without a parameter override and has no logic of its own that depends on
``DEPTH``. A build at another depth is made by editing a copy of the tile's
default.

Flit and packet
---------------

A flit is 72 bits wide, with a 64-bit payload and an 8-bit control field. The
field layout is given in *Pathein-XBAR interface*, section Flit format. A
packet is one header flit followed by zero, one or two data flits, and each
flit carries the packet's destination. Only the header carries an address, a
tag and an age.

Flow control is credit based with virtual cut-through. A sender starts a
packet only when it holds credits for the whole packet, and a tile output that
has started a packet stays with it until its last flit. Because a packet is at
most three flits and a buffer holds at least three, a started packet can
always complete, and the shared input buffers cannot deadlock. Endpoints
follow the same rule when they inject.

Network and routing
-------------------

Endpoint ``id`` (0 to 15) attaches to stage-1 tile ``id[0]`` on input
``id[3:1]`` and is fed by stage-2 tile ``id[0]`` on output ``id[3:1]``. Stage-1
output ``p`` drives one link to stage-2 tile ``p[0]``, which receives it on
input ``{p[2:1], t}``, where ``t`` is the number of the sending stage-1 tile.
Each pair of stage-1 and stage-2 tiles is therefore joined by four links.

The tile routes by the strap ``route_stage``, tied to 0 on stage-1 tiles and to
1 on stage-2 tiles. A stage-1 tile sends a flit for destination ``d`` to output
``d[2:0]``, and a stage-2 tile sends it to output ``d[3:1]``. Every source
reaches every destination over exactly one path, so order per source and
destination pair follows from the first-in, first-out queues. With this
numbering each inter-stage link runs straight north or south and moves by at
most one port pitch.

Tile
----

Input buffer and queues
~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight inputs has a flop buffer of ``DEPTH`` entries, shared by
eight virtual output queues (VOQ), one per output. Each VOQ is first in, first
out. An arriving flit is written into a free entry straight from the tile pins
and appended to the VOQ of its output. There is no input register. The entry
data registers are written through per-entry clock gates (``xb_clock_gate``,
test enable on ``scan_en``), which replace the load multiplexers of 72 flops
per entry. Entry data registers are not reset.

The queue-head state of each VOQ is registered: head entry, valid, header
flag, length, saturated bit and the inputs of the age compares. The allocator
reads only this state, the incoming flits of the current cycle and the
incoming credits.

Each input also tracks, in arrival order, whether a packet is open, that is,
whether its header has arrived and not all of its data flits. The tile uses
this to reject a data flit that arrives with no packet open (*Pathein-XBAR
interface*, section Errors at the tile ports). The credit of a rejected flit
goes out through a small per-input counter of pending credits when it
coincides with a grant credit.

Allocator
~~~~~~~~~

Allocation takes one cycle, from the registered queue-head state to a
registered grant. It is separable. The input stage picks one head per input and
the output stage picks one input per output. Both stages are matrix arbiters.

- The age order is the time a header has waited, not its raw stamp. Each tile
  receives its network's age counter as ``age_now`` and computes
  ``w = min((age_now - age) mod 1024, 511)`` for each queued header. This is a
  total order, so a slow endpoint can never leave an output with no winner.
- The pairwise compares of ``w`` (greater and equal) between the heads that
  meet in each stage are computed in the cycle before and registered. The
  allocator combines them with a least-recently-granted (LRG) matrix, which
  breaks ties in both stages. Reset clears the matrix, so between two inputs
  that have never been granted the lower port number goes first.
- A head whose compares are not yet registered counts as the youngest for that
  cycle and stays eligible. This covers a new head and a flit that requests in
  its arrival cycle.
- A flit that arrives at an empty VOQ requests in its arrival cycle. This also
  holds for the data flits of a packet that holds an output, so a packet
  streams at one flit a cycle when its flits arrive back to back.

A header is eligible when its output is not held by another packet, is not
claimed for another input, and has at least ``len`` credits. The credit pulse
that arrives in the current cycle is added to the count combinationally. A
data flit of the packet that holds the output needs one credit.

Saturation
~~~~~~~~~~

Each buffered header keeps a saturated bit. The bit is set at arrival when the
subtraction already gives 511 or more, and later when ``age_now`` equals
``age + 511``. Because ``age_now`` steps by one, the equality cannot be missed.
A saturated header keeps ``w = 511`` however long it waits, so it never wraps
back to young. Saturated headers tie among themselves and the LRG matrix
orders them.

A saturated header leaves the tile with its age field rewritten to
``age_now - 511`` (modulo 1024), so the next tile also sees it saturated at
arrival. Every other flit leaves unchanged.

Held outputs and open packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header that wins output ``o`` holds ``o`` until its last flit has been
granted. While an input has a granted packet that is not finished, the input
stage picks only that packet's VOQ, ahead of any age compare, and starts no
other header. This holds even in a cycle in which the next data flit has not
arrived yet, because gaps inside a packet are allowed. Data-flit payload bits
are never read as an age.

Output claim
~~~~~~~~~~~~

When the oldest header that wants output ``o`` lacks credits for its whole
packet, or its input is inside a packet, ``o`` is claimed for that header's
input. A claimed output grants nothing else until that header has been
granted, besides the remaining flits of a packet that already holds it. This
keeps a three-flit packet from starving behind single flits that use each
returning credit at once, and keeps a header whose input is busy whenever
``o`` is free from starving behind another input's back-to-back packets,
which at ``DEPTH`` 8 and above never leave ``o`` short of credits.

Only an output that is neither held nor claimed can be claimed. The claim is a
register, so it takes effect in the cycle after its header is found to be the
oldest, and in that cycle another header can still win the output. A claim of
an input inside a packet waits for that packet to end.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

The grant is registered. In the next cycle the crossbar reads the granted
entry and drives ``out_valid`` and ``out_flit`` directly, without an output
register. The crossbar is a one-hot AND-OR select per output, from the grant
flops and the entry flops.

The input credit ``in_credit`` leaves the tile in the allocation cycle,
straight from the allocator's decision, one pulse for each granted flit. The
entry is freed at the same edge. This is safe because the crossbar reads the
entry in the next cycle, and a new flit is written into it no earlier than the
edge that ends that cycle.

Each output has a credit counter that starts at ``DEPTH`` after reset,
because the receiver downstream, a tile or an endpoint, has ``DEPTH`` entries.
The tile reports ``idle`` when its buffers are empty and its output counters
are full.

Register unit
~~~~~~~~~~~~~

The register unit counts flits per output and blocked cycles per input, and
records errors and status. It is reached over a small synchronous bus from the
top. Its state is lost when VDD_XB is off. The register map is in
*Pathein-XBAR interface*, section Tile registers.

Top
---

Edge registers and age stamping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block data port has one register stage in both directions. An ingress
port registers flit and valid on the way in and the credit on the way out, and
an egress port does the reverse. An ingress edge register overwrites the age field of a
header with the network's copy of the age counter. The request network stamps
in the south band and the reply network in the north band.

The age counter is a 10-bit counter in the core domain whose rate is set by
the register AGE_TICK. Two register copies of it, one per network, feed
both the stamping and the ``age_now`` input of that network's tiles, so
stamps and waited times are taken from the same value.

Link pipelines
~~~~~~~~~~~~~~

Each inter-stage link has two register stages, for flits and credits alike.
Stage 1 is placed in the channel beside the source tile and stage 2 in the
channel beside the destination tile. There are 16 links per network.

Clamps and tile clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile output passes an isolation clamp (``xb_clamp``, one AND cell a bit)
before any top logic: ``out_valid``, ``out_flit``, ``in_credit``, ``cfg_rdata``,
``cfg_ack``, ``idle`` and ``scan_out``. The clamp enable is::

    clamp_enable = (clamps_open & power_good_sync) | test_mode

``clamps_open`` is a register of the power controller and ``power_good_sync``
is ``xb_power_good`` after a two-flop synchronizer. Because the synchronizer
output enters the enable directly, the clamps close in the same cycle in which
the controller learns of a rail loss.

Each tile clock passes its own always-on clock gate (``xb_clock_gate``) at the
top. Its enable is the controller's tile-clock request, or an active core
reset, or ``test_mode``. Its test enable is ``scan_en``. The core reset term
lets a reset reach the tile flops while the fabric clocks are stopped.

The tile reset is the synchronized core reset or the controller's tile reset.

Power controller
~~~~~~~~~~~~~~~~

The fabric power controller runs on the core clock. It sequences power-up,
the drain and power-down, and reacts to an unexpected rail loss. It drives the
clamps, the tile clock gates and the tile reset, and the outputs ``xb_ready``,
``xb_rsp_ready``, ``xb_link_rst`` and ``xb_off_ready``. The states and the
rules of each sequence are given in *Pathein-XBAR interface*, section Fabric
power.

To judge the drain it watches the ``idle`` outputs of the tiles, the valid bits
of the edge and link registers, and a flag per ingress port that
is set by a multi-flit header and cleared by its last data flit.

APB slave and handshake
~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_clk``. It forwards each access to the core side by
a four-phase request and acknowledge handshake through ``xb_sync``
synchronizers. Address, write flag and write data are held stable while the
request is high and are read by the core side only after the synchronized
request rises. The core side returns read data and an error bit that are held
stable while the acknowledge is high. The core side holds the registers of the
power controller and the age counter, and drives the tile register bus.

Resets are synchronous everywhere, because ASAP7's scan flops have no
asynchronous reset. ``core_rst_n`` and ``apb_rst_n`` each enter through a
two-flop synchronizer.

Power domains
-------------

There are two supplies and a common ground:

- VDD is always on and feeds the top's cells, including the clamps, the tile
  clock gates, the power controller and the APB block.
- VDD_XB is switched by the board regulator and feeds the eight tiles. Each
  tile has its own VDD_XB grid.

The UPF describes this intent as follows:

- ``PD_TOP``, the top level, on VDD and VSS.
- ``PD_TILE``, the eight tile instances, on VDD_XB and VSS.
- An isolation strategy with clamp value 0, placed at the top (parent side) on
  the outputs of ``PD_TILE``, with the clamp enable as its control. The clamp
  cells already exist in the RTL, so the strategy names them and no cells are
  inserted.

Both rails run at the same voltage, so no level shifters are needed. No state
is retained in the tiles. They restart by synchronous reset.

Floorplan
---------

The block is a rectangle of about 345 by 230 um (estimate), with an aspect
ratio of 1.5:1. The request network fills the west column and the reply
network the east column, so all links run north or south over the tiles on
M7 and no bundle crosses between the columns.

.. list-table::
   :header-rows: 1

   * - Row
     - West column (R0)
     - East column (MX)
   * - north band
     - slice edge registers
     - slice edge registers, reply age stamp
   * - row 3
     - ``u_req_s2_1``
     - ``u_rsp_s1_0``
   * - row 2
     - ``u_req_s2_0``
     - ``u_rsp_s1_1``
   * - row 1
     - ``u_req_s1_1``
     - ``u_rsp_s2_0``
   * - row 0
     - ``u_req_s1_0``
     - ``u_rsp_s2_1``
   * - south band
     - cluster edge registers, request age stamp
     - cluster edge registers

- A tile is about 170 by 52 um (estimate). Its input ports lie along one long
  edge (A) and its output ports along the other (B), port ``k`` in the
  ``k``-th eighth of the edge. Request tiles are placed R0, with edge A facing
  south. Reply tiles are placed MX, with edge A facing north.
- The APB slave, the power controller and the age counter sit at the
  south-west corner, where the core clock enters.
- Link stage 1 sits in the channel beside the source tile and stage 2 in the
  channel beside the destination tile. The clamps sit next to the tile pins
  they serve.
- The central channel between the columns carries the clock trunk and the
  tile register bus.

Pins are placed as follows:

- ``cl_req_*`` on the west half and ``cl_rsp_*`` on the east half of the south
  edge. The pins of cluster ``id`` lie below tile port ``id[3:1]``.
- ``sl_req_*`` on the west half and ``sl_rsp_*`` on the east half of the north
  edge, placed the same way above the stage-2 and stage-1 tiles.
- ``core_clk``, ``apb_clk``, the resets, the APB ports, ``xb_*``, ``scan_en``,
  ``test_mode`` and the top's own scan ports (``scan_in[79:64]``,
  ``scan_out[79:64]``) near the south-west corner, on the south and west edges.
- Each tile's scan ports face its scan pins: a west tile's scan inputs on the
  west edge beside it, an east tile's scan outputs on the east edge beside it,
  and the ports that face the central channel at that channel's south end,
  where no rows lie under the pins. From the south-west corner the 128 tile
  scan nets ran along the south band, which overflowed global routing.

Clocking
--------

The core clock enters at the south-west corner. A trunk runs east along the
south band to the central channel and up that channel, and branches into each
row channel to the tile clock gates, the tile clock pins and the channel
registers. The two bands get spines of their own from the trunk. Each tile
clock passes its always-on clock gate at the top, and clock gates in both
levels sit behind the wrapper whose test enable is ``scan_en``.

=======================================  ===================================
Item                                     Budget
=======================================  ===================================
Insertion, top tree and gate to tile     380 ps
Insertion, inside the tile               220 ps
Insertion, total at every corner         650 ps at most (600 ps planned)
Skew over all registers, flat            120 ps at most
Edge register offset from mean arrival   42 ps at most (5% of the period)
=======================================  ===================================

The APB clock is a separate small tree from the same corner, asynchronous to
the core clock. In scan shift both clock ports carry 100 MHz.

Test
----

Scan is muxed-D on all flops, with one clock per chain and chains of at most
about 1,000 flops. No chain ends on the first stage of a synchronizer.

- Each tile has eight chains of about 975 flops (estimate, 7,800 flops over 8
  chains). The tile scan outputs pass the clamps like the other tile outputs.
- The top has 16 chains of about 625 flops (estimate, 10,000 flops over 16).
  The flops of the APB domain are kept on chains of their own.
- The block has 80 scan inputs and 80 scan outputs, mapped as in
  *Pathein-XBAR interface*, section Block ports.
- In the RTL the tile chains pass straight through the top (through the clamps
  on the way out) and the top chains' outputs are tied to 0. The chains are
  stitched by location after placement. At the top, each chain is ordered
  again once the clock tree is built: its flops at the mean first, then the
  ingress registers that the tree clocks early, each group leaf by leaf of the
  tree, so that no chain shifts from an early register into one at the mean.
- ``test_mode`` holds the clamps open and the tile clock gates enabled.

At most 32% of the cells are SLVT.

Sizes and margins
-----------------

Cell and flop counts
~~~~~~~~~~~~~~~~~~~~

The tile's flops at ``DEPTH`` 8 are estimated as follows.

.. list-table::
   :header-rows: 1

   * - Tile item
     - Flops
   * - Entry data, 8 inputs x 8 entries x 72 bits
     - 4,608
   * - Entry and queue-head state
     - about 1,100
   * - Allocator (compares, LRG matrices, grants)
     - about 1,450
   * - Output credits, held and claimed outputs
     - about 100
   * - Register unit (16 counters of 32 bits, errors, read data)
     - about 570
   * - Total
     - about 7,800

Each stage meets 8 heads, or 28 pairs, in each of 16 groups (8 inputs and 8
outputs). The registered compares take 2 bits a pair (greater and equal), or
16 x 28 x 2 = 896 flops, and the LRG matrices one bit a pair, or 448 flops.
Most of the tile's other cells are in the entry read and crossbar
multiplexers, two levels of 8:1 selection over 576 bits on each side, and in
the allocator. We estimate the tile at about 37,000 cells. The first synthesis
settles both totals.

The top's flops follow from its ports and links.

.. list-table::
   :header-rows: 1

   * - Top item
     - Flops
   * - Edge registers, 64 ports x 74 bits (flit, valid and credit)
     - 4,736
   * - Link registers, 32 links x 2 stages x 74 bits
     - 4,736
   * - Controller, APB slave, handshake, age counter, synchronizers
     - about 500
   * - Total
     - about 10,000

The clamps add one cell per clamped tile output. A tile has 592 link and
credit outputs (584 on ``out_valid`` and ``out_flit``, 8 on ``in_credit``) and
42 others (32 ``cfg_rdata``, ``cfg_ack``, ``idle`` and 8 ``scan_out``), so the
top holds 8 x 634 = 5,072 clamps. With the stamping, the controller and the
buffers of the long links we estimate the top at about 30,000 cells of its
own, and the block at 8 x 37,000 + 30,000 = 326,000 cells placed. ``DEPTH`` is
set after the first synthesis to bring the total nearest 330,000.

DEPTH choice
~~~~~~~~~~~~

The first synthesis came out larger than the estimate, so we synthesized the
tile at several depths and set ``DEPTH`` from the counts. Placement adds 17%
to the tile's synthesized cells (49,807 placed from 42,656 at ``DEPTH`` 8) and
the top placed at about 56,000 cells with its port and repair buffers. The
throughput is the testbench's workload run on a build at each depth.

.. list-table::
   :header-rows: 1

   * - ``DEPTH``
     - Tile cells, synthesized
     - Block cells, placed (estimate)
     - Request / reply flits a cycle
   * - 3
     - 30,373
     - 340,000
     - 7.17 / 7.13
   * - 4
     - 34,595
     - 379,000
     - 9.02 / 9.10
   * - 5
     - 36,144
     - 394,000
     - 9.76 / 9.68
   * - 6
     - 39,377
     - 424,000
     - not run
   * - 8
     - 42,656
     - 454,000
     - 10.07 / 10.06

``DEPTH`` 3 comes nearest 330,000, and the specification asks 40% of peak
there, 6.4 flits a cycle in each network, which the workload run meets with
7.17 and 7.13. The block is built at ``DEPTH`` 3. The specification's second
throughput point, 8.8 flits a cycle at ``DEPTH`` 8, is measured by CI on a
``DEPTH`` 8 build. The runs are recorded in ``runs/``.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

A scan flop (``SDFHx1_ASAP7_75t_R``) takes 1.35 x 0.27 um = 0.3645 um2 and a
clamp (``AND2x2_ASAP7_75t_R``) 0.0875 um2. At 62% utilization the tile's
7,800 flops (2,840 um2) and about 29,200 other cells (about 2,630 um2 at an
average of 0.09 um2) need about 8,820 um2, for example 170 by 52 um
(estimate).

Two tile columns and the central channel set the width,
2 x 170 + 5 = 345 um. A 1.5:1 outline is then 230 um high, and four tile rows
leave 230 - 4 x 52 = 22 um for two bands and three row channels. The outline
is 79,350 um2, of which 8,630 um2 lie outside the tiles. At 62% this holds
about 5,350 um2 of cells against the top's estimated 5,000 um2.

Each band and channel is sized by what it holds (estimates below). The row
channels below list one column, and the reply column holds the same counts
mirrored.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Cell area
     - Width at 62%
   * - South band (345 um long)
     - cluster edge registers (2,368 flops), clamps of the tile edges facing
       it, request stamp, APB slave, controller, age counter
     - about 1,240 um2
     - about 5.8 um
   * - Row channel 0-1
     - link stage 1 of ``u_req_s1_0`` (592 flops), 592 clamps
     - about 270 um2
     - about 2.5 um
   * - Row channel 1-2
     - link stage 1 of ``u_req_s1_1`` and stage 2 of ``u_req_s2_0``
       (1,184 flops), 592 clamps
     - about 480 um2
     - about 4.6 um
   * - Row channel 2-3
     - link stage 2 of ``u_req_s2_1`` (592 flops), 592 clamps
     - about 270 um2
     - about 2.5 um
   * - North band (345 um long)
     - slice edge registers (2,368 flops), clamps of the tile edges facing it,
       reply stamp
     - about 930 um2
     - about 4.4 um

The five regions need about 19.8 um of the 22 um. The south band is the
fullest because it holds the controller and the APB block besides its edge
registers. The two outer row channels need the least, but they also carry the
clock branches and hold buffers, so they are drawn wider than their cells
alone require. The central channel is about 5 um. All channels stay far
below the specification's limit of 12 um.

The outline as built is computed by ``scripts/outline.py`` from both levels'
synthesized netlists and written to ``flow/common/outline.tcl``, which both
floorplans read. The tile's core holds its cells, scan flops and port buffers
at 62%, with at least 178 rows, because the crossbar's east-west wires did not
fit a tile of 176 rows. The block is 1.5:1. The side channels (12 um) and the
central channel (11 to 12 um) have no rows and carry the cfg, scan and reset
wires of the tiles' short edges. A central channel of 3.9 um with rows left 456
nets for 259 tracks beside the upper tiles, and one of 9 um with rows took the
bands' height and overflowed them. The script sweeps the tile width and the
central channel by site until both levels come nearest 62%. At ``DEPTH`` 3 (RTL
of 279ae1e) this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tile die, core
     - 157.0 x 50.2 um, 154.8 x 48.1 um (178 rows)
   * - Tile cells with scan flops and port buffers
     - 4,566 um2, 61.4% of the core
   * - Block die
     - 349.8 x 233.3 um, 81,592 um2
   * - Side channels, central channel
     - 12.0 um, 11.8 um
   * - Top cells with scan flops and port buffers
     - 5,281 um2, 62.4% of the rows (model), 62.0% on the floorplan
   * - Height left for the bands and row channels
     - 27.0 um

Each row channel holds two flit banks of 592 flops beside its tiles (a link
stage and an edge register or a second link stage), and each band one, so the
row channels take twice the bands' rows. A tile output has 120 ps outside the
tile, so its clamp and the register that it feeds stand beside it, and the
registered port paths cross the tiles on M7 instead.

At most 592 top wires cross any one tile on M7: the eight ingress ports of
``u_req_s1_1`` over ``u_req_s1_0``, the eight links of ``u_req_s1_0`` over
``u_req_s1_1``, the eight links that reach ``u_req_s2_1`` over ``u_req_s2_0``,
and the eight egress ports of ``u_req_s2_0`` over ``u_req_s2_1``, mirrored in
the east column. A tile is 157 um wide, which gives about 2,450 M7 tracks at
the 64 nm pitch, so the crossing wires take about a quarter of them. M7 also
carries the straps that join the M8 and M9 mesh to the tiles' M6 power pins.

Each half of the south edge holds 16 ports of 74 pins, 1,184 pins over
172.5 um, about one pin every third M5 track at the 48 nm pitch. The north
edge is the same.

Clock insertion
~~~~~~~~~~~~~~~

The farthest tile flops lie about 600 um of route from the clock entry: about
170 um along the south band, up to about 215 um up the central channel, and
up to about 220 um inside a tile from its clock pin. We split the insertion
in proportion to these lengths and charge the clock gate to the top. The top
tree carries the clock over the first 390 um and through the always-on clock
gate (380 ps, estimate). The tile tree spans about 220 um and fans out to
about 7,800 flops (220 ps, estimate). The planned total of 600 ps leaves
50 ps for the spread between corners and for estimation error.

The flat skew limit of 120 ps covers the top and tile registers together,
because each tile port path runs between a tile flop and a top register
placed beside the tile pin.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the edge registers. We
assume a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load on each data port. The
time left inside the block is the period less the external budget and the
setup uncertainty of 25 ps.

===========  ============  ==========================
Ports        External      Left inside the block
===========  ============  ==========================
``cl_*``     375 ps        433 ps
``sl_*``     330 ps        478 ps
``apb_p*``   2.5 ns        2.475 ns (on ``apb_clk``)
===========  ============  ==========================

An edge register sits beside its pin, so each port path is one register, a
short wire and at most an input buffer. The 433 ps also absorbs the edge
register's offset from the mean arrival, at most 42 ps.

The ingress flit banks and valid registers take data that may change right
after the mean arrival, so balanced on the mean they need hold delay on every
port bit, and that delay crowds the channel rows. The clock tree therefore
builds them ahead of the mean, the flit banks by 35 ps and the valid registers
by 30 ps, which moves that time to their paths into the tiles and stays inside
the 42 ps (closure finding F5). Each valid register sits on a leaf of its own,
and the tree overshot its aim by up to 7 ps (finding G3).

Tile port budgets
~~~~~~~~~~~~~~~~~

The top places its link and edge registers beside the tile pins. A tile input
therefore arrives within about 120 ps of the clock, made of the launching
register's clock-to-output delay (about 55 ps at SS, estimate), the wire to the
pin (about 15 ps) and an allowance of 50 ps for local skew. A tile output has
about 120 ps to reach its register, made of the clamp (about 20 ps), the wire
(about 15 ps), the register's setup (about 35 ps) and the same skew allowance.

The tile constraints use 120 ps for both. This leaves the tile
833.3 - 120 - 25 = 688 ps from an input pin to a register and from a register
to an output pin. Two paths run from input pins to output pins in one cycle,
the arrival-cycle request to ``in_credit`` and the incoming ``out_credit`` to
``in_credit``. They have 833.3 - 240 - 25 = 568 ps and are the tile's critical
paths.

Credit loops and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit loop is the number of cycles from one use of a credit to the next use
of the same credit, with no contention. The loops follow from the pipeline.

- Ingress, 3 cycles. The endpoint launches a flit at edge 0, the edge register
  captures it at edge 1, the tile grants it in its arrival cycle and sends
  ``in_credit`` in cycle 1, the edge register captures the credit at edge 2,
  and the endpoint uses it in cycle 2 to launch at edge 3.
- Egress, 4 cycles. The tile allocates in cycle 0 and drives the flit in
  cycle 1, the edge register holds it in cycle 2, the endpoint takes it at
  edge 3 and returns the credit from a register in cycle 3, and the credit edge
  register presents it to the tile in cycle 4, when it can be used.
- Inter-stage, 5 cycles. The grant register takes one cycle and the two link
  stages two more. The downstream tile allocates the flit in its arrival
  cycle, which adds none, and the credit takes two link stages back.

A port with ``DEPTH`` credits and an ``L``-cycle loop carries at most
``DEPTH / L`` flits a cycle. At ``DEPTH`` 8 no loop limits a port. At
``DEPTH`` 3 the ingress ports still run at full rate, the egress ports at
3/4 and the inter-stage links at 3/5 = 60%.

Each network has 16 inter-stage links, so the link ceiling at ``DEPTH`` 3 is
9.6 flits a cycle. Random traffic holds a link at about 80% of its ceiling,
about 7.7 flits a cycle (estimate), and *Pathein-XBAR design review*, R1,
estimated 7.0. The specification asks for 40% of peak, 6.4 flits a cycle per
network, at ``DEPTH`` 3, and for 55%, 8.8 flits a cycle, at ``DEPTH`` 8. A seven-cycle loop
(registered credit, no arrival-cycle request) would give 3/7 = 43% per link and
about 5.5 flits a cycle, which is why the tile requests in the arrival cycle
and sends ``in_credit`` from the allocator's decision.

The testbench measures throughput on two kinds of traffic, with uniform
destinations and sinks that always take:

- the workload run, in which every input offers a single-flit packet in
  every cycle;
- the packets run, in which every input offers packets of 1 to 3 flits with
  uniform lengths.

A header needs the credits for its whole packet, so at ``DEPTH`` 3 a 3-flit
packet waits until the 3-entry buffer downstream is empty, and an
inter-stage link then carries 3 flits in 7 cycles.

=====================  ===============  ================  ===========================
Run, ``DEPTH``         Request          Reply             Against the target
=====================  ===============  ================  ===========================
workload, 3            7.171            7.128             met (6.4)
packets, 3             4.187            4.197             missed (6.4)
packets, 4             5.684            5.643             no target
packets, 5             7.404            7.493             no target
workload, 8            10.067           10.056            met (8.8)
packets, 8             10.531           10.709            met (8.8)
=====================  ===============  ================  ===========================

The figures are flits a cycle per network from the bench's runs of release
1.4's RTL (run record *Repairs of release 1.4*).

IR drop
~~~~~~~

The specification's limit is 3% of each supply at 1.25 times the peak
workload's power. Drop scales with current, so at the peak workload's power
itself the limit is 3 / 1.25 = 2.4%. The drops of the two levels add, so we
share the 2.4% between them:

- 0.3% inside a tile, from the top's M7 contacts on its M6 pins through M5
  and M6 straps and M1 and M2 rails to the cells. The tile is only 50 um high,
  so these paths are short.
- 2.1% in the top's grid, from the bumps through the M8 and M9 mesh and the M7
  straps to the tile pins and the channel rows.

The peak workload is the testbench's ``+test=workload`` run, in which all 32
inputs offer a single-flit packet with a random destination and payload in
every cycle. Power and drop are taken over its measured window. There each
tile drew 18.3 mW and the top's own cells about 50 mW (estimate), so VDD_XB
carries about three times VDD's current and VSS the sum. At the top, each tile
counts with the power of its own whole run, which sign-off takes only from a
run on the same GDS and RTL.

Bumps sit on a 50 um grid over the whole block, 7 by 5 on the present die, and
carry the nets roughly in proportion to their current:

- VSS where ``i + j`` is even, the corners among them (18 bumps).
- VDD on the column over the central channel, on the east edge column, and on
  the north and south bumps of the second column from the west (7 bumps).
- VDD_XB in the rest, all over the tiles (10 bumps), the west edge column's
  two among them.

The tile draws most of its current in its west third, and both tile columns
face the same way in x, so the request column's west third lies under the die's
west edge column. VDD_XB therefore takes that column's two odd bumps, where
the first map had VDD (``runs/grid_bumps.rst``).

M8 and M9 carry no signals. Their straps repeat every 10 um in groups of
VDD_XB, VDD and VSS, 3.3 um apart, 2.0 um wide on M8 and 2.3 um on M9. One
group is centred under each bump row and column, so a VDD_XB or VSS pad covers
two straps of its net and a VDD pad one. The drop analysis takes its sources
every 2 um along those straps under the 16 um pad. M7 straps of all three nets
repeat every 7.2 um. They land on the tile pins and drop to the rails of the
channel rows. The tile's own run is fed only at the M7 contacts on its pins.
The feed points of both levels are generated from the floorplan by
``scripts/bumps.py``.

With ``(i + j) mod 3`` and one strap of each net per bump row and column, the
project's own estimate gave 11.3% on VSS and 5.9% on VDD_XB in the top's grid.
With the grid above it gave 1.6% on VDD, 1.8% on VDD_XB and 1.6% on VSS, and
the tile's own sign-off run gave 0.21% and 0.23%. At 1.25 times the peak power
the levels add to 2.0%, 2.5% and 2.3% (``runs/ir_bumps.rst``). This replaces
the plan's first assignment, ``(i + j) mod 3``, which gave each net the same
share of bumps although VDD_XB and VSS carry most of the current.

Release history
---------------

Release 1.2 brought the claim rule in as a functional ECO on release 1.1's
routed databases, with the RTL, bench and model changes as patches in
``eco/claim`` and a scripted edit of the routed tile. Release 1.3 folds those
patches into the source, so the claim rule above is part of the RTL and the
ECO stage has left the main line. Release 1.2 is still built from its own
commit (*Pathein-XBAR release notes*).

Release 1.3: clock gating
-------------------------

Release 1.3 recovers power without changing what any register holds in any
cycle. A gated bank is clocked only when its next value can differ from the
present one, so every bench run keeps the cycle counts and figures of the same
RTL without gates.

Gated banks
~~~~~~~~~~~

Every gate is an ``xb_clock_gate`` with ``scan_en`` as its test enable, so
each flop stays on its chain and is clocked in shift.

===============================  ===================================  ===============
Bank                             Enable                               Why it holds
===============================  ===================================  ===============
``out_flits``, one a counter     reset, its clear or a sent flit      load condition
``in_blocked``, one a counter    reset, its clear or a blocked cycle  load condition
``claim_owner``, one an output   ``claim_set``                        load condition
``tail_index``, one an input     an accepted arrival                  proof
``read_select``, one a tile      reset, any busy output or a select   proof
output ``select``, one an        reset, busy or a select set          proof
output
tile ``cfg_rdata``               reset, a request or non-zero         proof
top ``cfg_rdata_q``, one a tile  reset, tile data or copy non-zero    proof
bridge command                   reset or an accepted access          load condition
bridge response                  a state that acknowledges            proof
APB request (``apb_clk``)        reset or a launched access           load condition
APB response (``apb_clk``)       reset, an abandoned or a finished    proof
                                 access
===============================  ===================================  ===============

An enable that is the bank's own load condition in the RTL covers every
change by construction. Every other enable is proved against release 1.2's
RTL with the later repairs applied as a patch (the claim of a header whose
input is inside a packet, and the bridge's response kept through a core
reset) (``make gate-proof``): each gate is modelled as a load enable, the
registers of both RTLs are paired by name, and an induction shows that every
register stays equal. The proof is seen to fail with one term left out of one
enable.

Three banks stay on the free clock although they have an enable:

- The queue heads (``head_index``). Their enable compares an empty queue's
  head with the free slot, so an unknown head keeps its own gate unknown in
  four-state netlist simulation, and the power-up run then read unknown
  credits. The free clock reloads the head from the slot every cycle.
- The priority matrices (``recent``). Their enable is any grant at the pick,
  the end of the allocator's longest paths, and two of the sixteen enables
  missed setup on the first clock tree.
- The age compares. Their inputs are the queue heads and the saturation
  flags, and a flag can rise on a stale head at any age step, so an enable
  from head changes alone can leave a stale order and stop an output (design
  review, finding P1). An enable that covers those steps needs the inputs of
  the cycle before, which the proof above cannot pair.

Reset
~~~~~

Every gated bank with a reset value has the reset in its enable, so a
synchronous reset loads it whatever the flops held at power-up. A watch in
the four-state runs reads every such enable at 1 in every reset cycle
(``make bench-gate-reset``).

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gated bank is clocked one gate later than before, and the gate's latch
takes its enable a gate delay early. Each new gate is judged on the first
clock tree, with propagated clocks and the 5% derates, on its enable and on
every path into or out of its bank (``make gate-paths-tile``,
``gate-paths-top``), and a bank whose gate misses there stays ungated.

The tile's output hold registers end the longest port paths, from
``out_credit`` through the credit check and the output pick. Each gets one
buffer in its clock after the tree, because the tree clocked them about 25 ps
ahead of the mean arrival while their own outgoing paths kept 14 ps or more.

Power targets
~~~~~~~~~~~~~

On the workload at TT, a tile is held to 16.47 mW, 10% below release 1.2's
18.30 mW, and the block to 164.6 mW, the tile goal eight times plus the top's
own cells at release 1.2's 32.8 mW, which they may not exceed. Idle power is
measured over the ``regs`` run from 7600 to 7920 ns, where the fabric is on,
the clocks run and no input offers (``make power-idle``). A tile is held to
half of release 1.2's idle power and the top's own cells to no more than
theirs.
