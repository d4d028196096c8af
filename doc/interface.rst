Pathein-XBAR interface
======================

The block ``pathein_xbar`` has 32 endpoint ports, 16 toward the shader
clusters and 16 toward the L2 slices, in four groups. Clusters send requests on
``cl_req_*`` and receive replies on ``cl_rsp_*``. Slices receive requests on
``sl_req_*`` and send replies on ``sl_rsp_*``. Each endpoint port carries one
72-bit flit a cycle with a valid bit and a credit return. Besides these the
block has an APB3 slave for its registers, a handshake with the board for the
switched fabric rail VDD_XB, and the scan ports.

Everything in this document is seen at the pins of the block or of the tile
``xb_tile``. The structure behind it is described in *Pathein-XBAR design
specification*.

Block ports
-----------

All endpoint, ready and link-reset ports belong to ``core_clk``. Inputs are
sampled at the rising edge and all outputs are driven from registers.
Endpoint ``i`` uses bit ``i`` of a valid or credit bus and bits ``[72i +: 72]``
of a flit bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - 1
     - in
     - any
     - core reset, active low, synchronized inside
   * - ``apb_clk``
     - 1
     - in
     -
     - APB clock, up to 200 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - 1
     - in
     - any
     - APB reset, active low, synchronized inside
   * - ``cl_req_valid``
     - 16
     - in
     - core
     - request flit valid, per cluster
   * - ``cl_req_flit``
     - 1152
     - in
     - core
     - request flits
   * - ``cl_req_credit``
     - 16
     - out
     - core
     - one request credit returned to the cluster
   * - ``cl_rsp_valid``
     - 16
     - out
     - core
     - reply flit valid, per cluster
   * - ``cl_rsp_flit``
     - 1152
     - out
     - core
     - reply flits
   * - ``cl_rsp_credit``
     - 16
     - in
     - core
     - one reply credit returned by the cluster
   * - ``sl_req_valid``
     - 16
     - out
     - core
     - request flit valid, per slice
   * - ``sl_req_flit``
     - 1152
     - out
     - core
     - request flits
   * - ``sl_req_credit``
     - 16
     - in
     - core
     - one request credit returned by the slice
   * - ``sl_rsp_valid``
     - 16
     - in
     - core
     - reply flit valid, per slice
   * - ``sl_rsp_flit``
     - 1152
     - in
     - core
     - reply flits
   * - ``sl_rsp_credit``
     - 16
     - out
     - core
     - one reply credit returned to the slice
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - APB
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - APB
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - APB
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - APB
     - access complete, access failed
   * - ``xb_power_good``
     - 1
     - in
     - any
     - VDD_XB is up, from the board
   * - ``xb_ready``
     - 1
     - out
     - core
     - clusters may start request packets
   * - ``xb_rsp_ready``
     - 1
     - out
     - core
     - slices may start reply packets
   * - ``xb_link_rst``
     - 1
     - out
     - core
     - credit state of the endpoint ports is reset
   * - ``xb_off_ready``
     - 1
     - out
     - core
     - the board may remove VDD_XB
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode, holds clamps open and tile clocks enabled
   * - ``scan_in``, ``scan_out``
     - 80 each
     - in, out
     - shift
     - bits ``8n + c`` for chain ``c`` of tile ``n``, bits ``64 + k`` for
       top chain ``k``

In functional operation ``scan_en`` and ``test_mode`` are held at 0. The tile
chains leave the block through clamps that only ``test_mode`` opens, so
``scan_out[63:0]`` is 0 while ``test_mode`` is low.

Flit format
-----------

A flit is 72 bits. Bits 71 to 64 are the control field and bits 63 to 0 the
payload.

======  ========  ====================================================================
Field   Bits      Content
======  ========  ====================================================================
op      71:70     opcode, carried unchanged
len     69:68     packet length in flits (1 to 3) on a header, 0 on a data flit
dest    67:64     destination slice (request) or cluster (reply), on every flit
age     63:54     header only, waiting-time stamp written by the block
tag     53:48     header only, carried unchanged
addr    47:0      header only, carried unchanged
======  ========  ====================================================================

- A flit is a header exactly when ``len`` is not 0.
- Every flit of a packet carries the same ``dest``.
- The block carries all bits unchanged except the age field of a header. The
  ingress edge register overwrites it with the network's age counter, and a
  tile rewrites it when the header has waited 511 ticks or more (see Tile
  ports). At an egress port the age field of a header is therefore either its
  ingress stamp or a value that reads as saturated. The payload of a data flit
  is never changed.

Packets and credits
-------------------

A packet is a header followed by ``len - 1`` data flits. Flow control is by
credits on each endpoint port, with virtual cut-through. ``DEPTH`` is 3 in
this block, and the tiles report it in their PARAM register.

Sending endpoints (clusters on ``cl_req``, slices on ``sl_rsp``) must keep
these rules:

- An endpoint holds transmit credits for its port. It loads ``DEPTH`` credits
  while ``xb_link_rst`` is asserted.
- A flit uses one credit, and an endpoint sends a flit only while it holds
  one. Each pulse on the port's credit output returns one credit. The endpoint
  can use a credit in the cycle in which its pulse arrives. A flit sent without
  a credit can overwrite a tile buffer entry, and the block's behaviour is then
  undefined until the next core reset or fabric power-up.
- Endpoint outputs are registered. The flit data must be known (any value)
  in every cycle in which ``xb_link_rst`` is asserted, valid or not, because
  the ingress registers load it throughout the link reset.
- A packet starts only when the endpoint holds credits for the whole packet
  and its ready signal is high (``xb_ready`` for clusters, ``xb_rsp_ready`` for
  slices).
- The endpoint reacts to a falling ready within 4 cycles. If the ready signal
  is low for the first time in cycle ``n``, a packet can still start at the
  block inputs up to cycle ``n + 4``, and none starts later.
- Gaps are allowed between the flits of one packet. Packets never interleave on
  one port. A packet already started is always finished whatever the ready
  signal does, unless ``xb_link_rst`` aborts it.
- The first flit that an endpoint sends after ``xb_link_rst`` falls must be a
  header.

Receiving endpoints (clusters on ``cl_rsp``, slices on ``sl_req``) must keep
these rules:

- Each receiving port has a buffer of ``DEPTH`` flits at the endpoint. The
  endpoint returns one credit, as a registered one-cycle pulse, for each flit
  it consumes.
- Clusters consume reply flits whatever the state of any ready signal. Their
  reception never waits on their transmission. A slice may hold a request
  until it can send the reply, because the clusters free the reply network.
- While ``xb_link_rst`` is asserted the endpoint discards the received flits
  that it has not consumed, together with any partial packet, and returns no
  credit for them.

The block keeps the matching rules:

- It never has more than ``DEPTH`` flits outstanding toward a receiving port,
  and it starts a packet there only with credits for the whole packet.
- Flits of different packets never interleave on an egress port.
- It returns at most one credit a cycle on each ingress port.
- From the cycle after ``xb_link_rst`` rises, and while it stays high, the block
  drives no valid flit and no credit pulse, and ignores the ingress valid
  inputs.
- A flit output (``sl_req_flit``, ``cl_rsp_flit``) changes only with a valid
  flit. While the valid bit is low it holds the last flit sent on the port,
  except while the clamps of the tile that feeds the port are closed. From the
  cycle after they close it reads 0, and it holds 0 until the next flit. The
  clamps are closed during every link reset, in STOP and after an unexpected
  rail loss, so a flit output reads 0 when ``xb_link_rst`` falls.

Without contention a flit that is valid at a block input in cycle ``n`` is
valid at the egress port in cycle ``n + 6``, and its credit is on the ingress
credit output in cycle ``n + 2``. Contention adds whole cycles to both.

Readiness and link reset
------------------------

``xb_ready`` and ``xb_rsp_ready`` say whether clusters and slices may start
packets. They are high together only while the fabric runs. During a drain
``xb_ready`` falls first, and ``xb_rsp_ready`` follows once the request network
is empty.

``xb_link_rst`` is asserted whenever the credit state of the endpoint ports is
reset. It is high while the core side is in reset (from the core reset
synchronizer's output on), through each fabric power-up until the clamps have
opened, while the fabric is off, and after an unexpected loss of
``xb_power_good``. It is low from UP_LINK through STOP. The ready
outputs rise no earlier than the cycle in which ``xb_link_rst`` falls, so a
packet can be accepted in the first cycle in which a ready signal is high.

``xb_off_ready`` tells the board that it may remove VDD_XB. ``xb_power_good``
tells the block that VDD_XB is up. It is asynchronous and passes a two-flop
synchronizer. A low level of ``xb_power_good`` lasts at least 3 ``core_clk``
cycles, and the board keeps VDD_XB on for at least 4 ``core_clk`` cycles after
raising ``xb_power_good``.

Fabric power
------------

The power controller runs on the core clock. Its state is visible in
FAB_STATUS. The table gives the outputs in each state.

.. list-table::
   :header-rows: 1
   :widths: 6 18 10 10 10 12 10 12 12

   * - Code
     - State
     - Clamps
     - Tile reset
     - Tile clocks
     - ``xb_link_rst``
     - ``xb_ready``
     - ``xb_rsp_ready``
     - ``xb_off_ready``
   * - 0
     - RESET_WAIT
     - closed
     - held
     - running
     - 1
     - 0
     - 0
     - 0
   * - 1
     - UP_RESET
     - closed
     - held
     - running
     - 1
     - 0
     - 0
     - 0
   * - 2
     - UP_RELEASE
     - closed
     - released
     - running
     - 1
     - 0
     - 0
     - 0
   * - 3
     - UP_CLAMP
     - open
     - released
     - running
     - 1
     - 0
     - 0
     - 0
   * - 4
     - UP_LINK
     - open
     - released
     - running
     - 0
     - 0
     - 0
     - 0
   * - 5
     - RUN
     - open
     - released
     - running
     - 0
     - 1
     - 1
     - 0
   * - 6
     - DRAIN_REQ_WAIT
     - open
     - released
     - running
     - 0
     - 0
     - 1
     - 0
   * - 7
     - DRAIN_REQ
     - open
     - released
     - running
     - 0
     - 0
     - 1
     - 0
   * - 8
     - DRAIN_RSP_WAIT
     - open
     - released
     - running
     - 0
     - 0
     - 0
     - 0
   * - 9
     - DRAIN_RSP
     - open
     - released
     - running
     - 0
     - 0
     - 0
     - 0
   * - 10
     - DRAIN_CFG
     - open
     - released
     - running
     - 0
     - 0
     - 0
     - 0
   * - 11
     - STOP
     - closed
     - held
     - running
     - 0
     - 0
     - 0
     - 0
   * - 12
     - OFF
     - closed
     - held
     - stopped
     - 1
     - 0
     - 0
     - 1
   * - 13
     - OFF_DOWN
     - closed
     - held
     - stopped
     - 1
     - 0
     - 0
     - 1

An unexpected rail loss in any state but RESET_WAIT, OFF and OFF_DOWN leads
to OFF_DOWN, as described below. The controller reads FAB_CTRL.on only in
RESET_WAIT, RUN and OFF_DOWN.

Power-up
~~~~~~~~

After a core reset the controller is in RESET_WAIT, with the tile clocks
running so that the tiles can take the reset. The power-up starts in the
cycle after the first in which the synchronized ``xb_power_good`` is high
with FAB_CTRL.on at 1. FAB_CTRL.on resets to 1, so a block whose rail is up
powers up by itself after reset.

1. UP_RESET, 16 cycles. The tile clocks run and the tile reset stays
   asserted.
2. UP_RELEASE. The tile reset is released and the controller waits 8 cycles.
3. UP_CLAMP. The clamps open, for one cycle before the next step.
4. UP_LINK. ``xb_link_rst`` falls, one cycle before the next step.
5. RUN. ``xb_ready`` and ``xb_rsp_ready`` rise.

Drain and power-down
~~~~~~~~~~~~~~~~~~~~

A write of FAB_CTRL.on = 0 in RUN starts the drain. The request network is
drained first while slices may still reply, then the reply network.

1. DRAIN_REQ_WAIT. ``xb_ready`` falls and the controller waits 8 cycles,
   which is more than the endpoints' reaction time.
2. DRAIN_REQ. The controller waits until, for 8 consecutive cycles, each
   cluster ingress port is between packets, the request network's edge and
   link registers are empty, and the four request tiles report idle.
3. DRAIN_RSP_WAIT and DRAIN_RSP. ``xb_rsp_ready`` falls, and the controller
   waits in the same way for the reply network and the slice ingress ports.
4. DRAIN_CFG. The controller waits until no tile register access is
   outstanding.
5. STOP. The clamps close and the tile reset is asserted. The tile clocks
   stop once the tiles have seen 4 cycles of reset.
6. OFF. ``xb_off_ready`` and ``xb_link_rst`` rise.

A tile is idle only when its output credit counters are full, so the request
network is empty only after the slices have consumed every request. A slice
that withholds credits delays the drain without bound.

In OFF the controller holds the clamps, the tile reset and ``xb_off_ready``
until it has seen the synchronized ``xb_power_good`` low, and then moves to
OFF_DOWN. A write of FAB_CTRL.on = 1 in OFF is remembered and is not acted on
before that. From OFF_DOWN the power-up starts as from RESET_WAIT, once
``xb_power_good`` is high again. ``xb_off_ready`` stays high until then.

Unexpected rail loss
~~~~~~~~~~~~~~~~~~~~

The board must remove VDD_XB only while ``xb_off_ready`` is high, and holds
the levels of ``xb_power_good`` as in Readiness and link reset. If the
synchronized ``xb_power_good`` falls in any state other than RESET_WAIT, OFF
and OFF_DOWN, the controller treats it as an unexpected loss:

- The clamps close in the cycle in which the synchronizer output falls.
- ``xb_ready`` and ``xb_rsp_ready`` are low and ``xb_link_rst`` is high by the
  fifth rising edge of ``core_clk`` after ``xb_power_good`` falls.
- FAB_STATUS.PG_LOST is set.
- A tile register access that is outstanding is cancelled. APB completes it
  with ``apb_pslverr`` and ``apb_prdata`` = 0.
- The controller is in OFF_DOWN, with ``xb_off_ready`` high, by the fifth
  rising edge of ``core_clk`` after ``xb_power_good`` falls, and powers up
  again as described above.

This is an error case, and flits inside the fabric are lost.

Outputs after a rail loss
~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles' outputs pass the open clamps with undefined values until the
clamps close. The clamps close from the output of the two-flop
``xb_power_good`` synchronizer, which falls after the second rising edge of
``core_clk`` after the rail, or after the third if the first flop misses the
fall. The edge registers that the tiles feed load undefined values at the
edges before that and the clamp's zeros at the next one.

``cl_rsp_valid``, ``cl_rsp_flit``, ``sl_req_valid``, ``sl_req_flit``,
``cl_req_credit`` and ``sl_rsp_credit`` are therefore undefined for the first
four rising edges of ``core_clk`` after ``xb_power_good`` falls. From the
fourth edge on they are 0 until the fabric has powered up again, and
``xb_link_rst`` is high by the fifth.
Endpoints discard what they receive once ``xb_link_rst`` is asserted, but a
flit consumed inside the window is not protected.

A tile register access that is waiting for the tile's acknowledge when the
rail falls can see an undefined acknowledge in the same window. It is then
either cancelled as above or completed with undefined read data and without
``apb_pslverr``. The other outputs stay defined throughout.

APB
---

The APB slave follows APB3. An access has a setup phase (``apb_psel`` high,
``apb_penable`` low) and an access phase (both high) that lasts until
``apb_pready`` is high. ``apb_pslverr`` and, for a read, ``apb_prdata`` are
valid in the cycle in which ``apb_pready`` is high. ``apb_pready`` rises
within 16 ``apb_clk`` cycles of the first cycle of the access phase in all
cases but an APB reset, which abandons the access. ``apb_clk`` may stop
between accesses, but not during a core reset.

Each access is forwarded to the core side through a four-phase request and
acknowledge handshake. The core side executes it and returns the read data
and the error bit. Local registers answer on the core side at once. A tile
register access raises the tile's ``cfg_req`` for one cycle and waits for its
``cfg_ack``.

======================================================  ===========================================
Case                                                    Outcome
======================================================  ===========================================
Local register, core side out of reset                  completes, no error
Tile register, fabric in RUN                            completes through the tile, no error
Tile register, any state but RUN                        ``apb_pslverr``, read data 0, no ``cfg_req``
Tile access outstanding at an unexpected loss           ``apb_pslverr``, read data 0
Core side in reset                                      ``apb_pslverr``, read data 0
Address not in the map                                  ``apb_pslverr``, read data 0
======================================================  ===========================================

An access that completes with ``apb_pslverr`` changes no register of the
top. Writes to read-only registers or fields are ignored and complete without
error. An address whose bits 1 and 0 are not both 0 is not in the map.

Register map
~~~~~~~~~~~~

==================================  ============  ===========  ============================================
Address                             Name          Access       Content
==================================  ============  ===========  ============================================
0x000                               FAB_CTRL      RW           fabric request
0x004                               FAB_STATUS    RO, [8] W1C  controller state and fabric outputs
0x008                               AGE_TICK      RW           age counter divider
0x00C                               AGE_NOW       RO           age counter
0x800 + 0x100 n + 4 r               tile n, r     as tile      register ``r`` of tile ``n`` (0 to 7)
all other addresses                 none          none         ``apb_pslverr``
==================================  ============  ===========  ============================================

Tiles are numbered 0 to 7 as ``u_req_s1_0``, ``u_req_s1_1``, ``u_req_s2_0``,
``u_req_s2_1``, ``u_rsp_s1_0``, ``u_rsp_s1_1``, ``u_rsp_s2_0``,
``u_rsp_s2_1``. All 64 words of a tile window are mapped and follow the tile
register map below.

=============  ======  ======  =====  ================================================================
Register       Bits    Access  Reset  Content
=============  ======  ======  =====  ================================================================
FAB_CTRL       0       RW      1      on, set to ask for the fabric on, cleared for drain and off
FAB_STATUS     3:0     RO      0      controller state (codes in Fabric power)
FAB_STATUS     4       RO      0      ``xb_ready``
FAB_STATUS     5       RO      0      ``xb_rsp_ready``
FAB_STATUS     6       RO      0      ``xb_off_ready``
FAB_STATUS     7       RO      \-     synchronized ``xb_power_good``
FAB_STATUS     8       W1C     0      PG_LOST, set by an unexpected rail loss
AGE_TICK       7:0     RW      0      the age counter steps once every AGE_TICK + 1 core cycles
AGE_NOW        9:0     RO      0      the age counter, common to both networks
=============  ======  ======  =====  ================================================================

Bits not listed read 0. A waiting time of 511 ticks is
``511 x (AGE_TICK + 1)`` core cycles.

Order and contention
--------------------

The table gives the outcome wherever two requests can meet on one resource or
register, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where requests meet
     - Outcome
   * - Packets from one source to one destination
     - Delivered in the order sent.
   * - Packets from two sources to one destination
     - Order free. The tiles arbitrate oldest first by waited time and break
       ties, including ties between saturated headers, by least recently
       granted input, and after a reset by the lower-numbered input (see
       Arbitration).
   * - Two packets for one output, at a tile or an egress port
     - Never interleaved. The packet granted first keeps the output until its
       last flit.
   * - A header and other inputs' packets at one output
     - Once the header is the oldest that wants the output, it claims the
       output if it lacks credits or its own input is inside a packet, and
       from the next cycle the output grants nothing else until that header
       has been granted, except the remaining flits of a packet that already
       holds it (see Output claim).
   * - A header that waits while other inputs keep winning its output
     - With ``AGE_TICK`` at 0, two inputs of one tile contending for one
       output, and that output's credits returning one every ``P`` cycles,
       the header that arrived later reaches its egress port within
       ``512 + 2P + 16``
       cycles of entering the block, counting the one tile at which it
       contends and for a header with no earlier packet of its own input
       queued for the same output (618 cycles for ``P`` = 45), with ``P``
       more for each flit beyond the first of its packet and of the one
       header that may claim ahead of it, plus the cycles lost to senders'
       gaps: those in which the packet that holds
       the output, the open packet of the input that claims it, or the open
       packet of the header's own input waits for a flit that its sender has
       not sent (see Output claim).
   * - A sender's gap inside a packet and another header for the output that
       the packet's input has claimed
     - The claimed output grants nothing until the packet has ended and the
       claiming header has been granted, so the other header waits through
       the gap.
   * - A packet start and a falling ready signal
     - A packet started within the reaction time is accepted and delivered.
   * - A packet in flight and ``xb_link_rst``
     - The packet is aborted. Its flits inside the block are discarded and
       the first flit after ``xb_link_rst`` falls is a header.
   * - An error event and a write of 1 to its W1C bit in the same cycle
     - The bit stays set.
   * - A counter event and a write that clears the counter in the same cycle
     - The counter reads 0 afterwards. A clearing write drops the event that
       is counted in the cycle in which the write acts (see Tile registers
       for the cycle in which each counter counts).
   * - A tile register read and an update of that register in the same cycle
     - The read returns the value before the update.
   * - A tile register access and a drain or power-down
     - An access executed by the core side while the fabric is not in RUN
       gets ``apb_pslverr`` at once. An access that began in RUN completes
       normally and the clamps wait for it.
   * - A tile register access and an unexpected rail loss
     - The access is cancelled and completes with ``apb_pslverr`` and read
       data 0.
   * - A write to FAB_CTRL during a power-up or drain
     - The register takes the value at once and the controller acts on it
       when the sequence ends. If on is 0 when RUN is reached, the drain
       starts at once. If on is 1 when a drain ends, the power-up follows from
       OFF_DOWN after the rail has been cycled.
   * - FAB_CTRL.on = 1 written in OFF before the rail has fallen
     - Remembered. The power-up starts only after ``xb_power_good`` has been
       seen low and then high again.
   * - An APB access and a core reset
     - ``apb_pslverr``, read data 0, no effect. An access that the core side
       executed before the reset reached it completes with its own response
       and effect, or with ``apb_pslverr``.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters through a
two-flop synchronizer and acts synchronously inside. No port accepts a
transfer while the logic behind it is in reset. The ingress ports are ignored
while ``xb_link_rst`` is asserted, ``apb_pready`` stays low while the APB side
is in reset, and accesses fail with ``apb_pslverr`` while the core side is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Reset
     - Effect when asserted alone
     - Minimum length
     - Reason for the length
   * - ``core_rst_n``
     - The whole core domain resets: tiles, edge and link registers, age
       counter, power controller (to RESET_WAIT) and the core-side registers.
       ``xb_link_rst`` rises, and both readies and ``xb_off_ready`` fall.
       Tile register contents are lost. APB accesses during the reset, and one that is outstanding when
       it starts, complete with ``apb_pslverr`` and read data 0. An access
       that the core side executed before the reset reached it may instead
       complete with its own response. After the reset the fabric
       powers up as in Power-up.
     - 32 ``core_clk`` cycles and 4 ``apb_clk`` cycles
     - The APB side must see the core side's reset through its own two-flop
       synchronizer to end an outstanding access. 32 core cycles cover the
       core synchronizer (3 cycles), and 4 APB cycles let the APB
       synchronizer pass the reset whatever the clock ratio. A shorter reset
       can end before the APB side sees it, and a write then completes with
       ``apb_pslverr`` and still takes effect after the reset.
   * - ``apb_rst_n``
     - The APB side returns to idle and ``apb_pready`` stays low. An access in
       progress is abandoned. The core side is not reset, so a forwarded
       access that it is executing completes there, and a write may take
       effect. The reset itself changes no register. After the reset the APB side raises a new
       request only once it has seen the acknowledge low.
     - 4 ``apb_clk`` cycles
     - The synchronizer passes the reset within 3 cycles, and one more cycle
       resets the APB side's flops.

After ``core_rst_n`` rises the core side leaves reset within 3 core cycles and
the APB side learns it within 3 more APB cycles. An APB access in that time
completes with ``apb_pslverr`` or is served normally. After the core side has
left reset it serves a request only after it has seen the request low once.
After ``apb_rst_n`` rises, an access whose setup phase falls while the APB side
is still in reset is served within 16 ``apb_clk`` cycles of the APB side
leaving reset.

Tile ports
----------

The tile ``xb_tile`` has one clock and the parameter ``DEPTH``, the number of
buffer entries per input, which is 3 in this block. Port ``k`` uses bit ``k``
of a valid or credit bus and bits ``[72k +: 72]`` of a flit bus.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - core clock, gated at the top
   * - ``rst``
     - 1
     - in
     - synchronous reset, active high
   * - ``route_stage``
     - 1
     - in
     - static strap. At 0 a flit for ``dest`` leaves on output ``dest[2:0]``,
       at 1 on output ``dest[3:1]``. It is registered inside the tile and must
       be stable from the start of reset
   * - ``age_now``
     - 10
     - in
     - the network's age counter, which steps by at most one a cycle
   * - ``in_valid``, ``in_flit``
     - 8, 576
     - in
     - input flits
   * - ``in_credit``
     - 8
     - out
     - one credit returned upstream per pulse
   * - ``out_valid``, ``out_flit``
     - 8, 576
     - out
     - output flits
   * - ``out_credit``
     - 8
     - in
     - one credit returned from downstream per pulse
   * - ``cfg_req``, ``cfg_write``
     - 1 each
     - in
     - register access strobe and write flag
   * - ``cfg_addr``, ``cfg_wdata``
     - 6, 32
     - in
     - register word address and write data
   * - ``cfg_rdata``, ``cfg_ack``
     - 32, 1
     - out
     - read data and access acknowledge
   * - ``idle``
     - 1
     - out
     - buffers empty and output credit counters at ``DEPTH``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of the entry clock gates
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - eight scan chains. ``scan_out`` is tied to 0 in the RTL and connected
       when the chains are stitched

Flits and credits
~~~~~~~~~~~~~~~~~

- A flit that is valid on input ``k`` in cycle ``n`` is taken at the edge that
  ends cycle ``n``. Without contention it leaves on its output in cycle
  ``n + 1``.
- ``in_credit[k]`` pulses in the cycle in which a flit of input ``k`` is
  granted, once per flit, and at most once a cycle.
- Each output counter starts at ``DEPTH``. A pulse on ``out_credit[o]`` in cycle
  ``n`` can be used by a grant in cycle ``n``.
- An output starts a packet only with at least ``len`` credits and stays with
  it until its last flit. A packet's flits leave in consecutive cycles when
  they are in the buffer and credits allow.
- A header that has waited 511 ticks or more leaves with its age field
  rewritten to ``age_now - 511`` (modulo 1024), taken in its grant cycle or the
  next. Every other flit leaves unchanged.
- ``idle`` is registered and follows its condition one cycle later.

Arbitration
~~~~~~~~~~~

Each cycle every input picks one of its queue heads that can go (input
stage), and every output grants one of the inputs that picked it (output
stage). A head can go when its output is not held by another input's packet,
is not claimed by another input, and has the credits for the head's packet,
counting a credit returned in that cycle. An input inside a packet offers only
the next flit of that packet.

- Both stages take the oldest head first, by the waited time of headers,
  from compares registered in the cycle before. A head counts as the youngest
  in its first cycle at the front of its queue, even a saturated one, and an
  arriving flit, which can be granted in its arrival cycle, counts as the
  youngest too. A saturated header (waited 511 ticks or more) is older than
  every unsaturated one, and two saturated headers are equal.
- Equal heads go in least-recently-granted order, of outputs at the input
  stage and of inputs at the output stage. Every granted flit, header or
  data, makes its input and output the most recently granted.
- After ``rst`` every stage ranks its ports in ascending order, as if they
  had last been granted from the highest number down. So an output that has
  granted neither of two inputs since the reset takes the lower-numbered input
  first in a tie, and an input does the same with two outputs. Input ``k`` of
  a first-stage tile ``b`` is endpoint ``2k + b``, so after a power-up the
  lower-numbered endpoint wins such a tie.

Output claim
~~~~~~~~~~~~

A header can wait for credits while single flits keep taking them, or miss
its output whenever its own input is busy with another packet. The claim
stops both.

- In each cycle the output takes the oldest header queued for it, by the
  output stage's order, among all inputs, whether they are between packets or
  inside one. If that header lacks the credits for its packet, or its input
  is inside a packet, the output is claimed for its input.
- A claim is set only in a cycle that starts with the output neither held nor
  claimed. A held output therefore takes no new claim. A claim can be set in
  the cycle in which another input's packet starts on the output, and the
  output is then held and claimed at once (STATUS shows both bits). The claim
  waits for that packet to end.
- A claim of an input that is inside a packet waits for that packet to end,
  since the input offers nothing but that packet's flits until then. The same
  holds for an input that starts a packet on another output in the cycle in
  which its claim is set.
- The claim takes effect in the cycle after it is set. A younger head can still
  be granted in the cycle in which the claim is set. From the next cycle the
  output grants only the claiming input, besides the remaining flits of a
  packet that already holds it.
- The claim ends with the grant of the claiming header, and the output is
  open to every input from the next cycle.

Bound on a waiting header
^^^^^^^^^^^^^^^^^^^^^^^^^

Take a header ``h`` at input ``A`` of a tile, for output ``o``, with
``AGE_TICK`` at 0, another input ``B`` contending for ``o``, the credits of
``o`` returning one every ``P`` cycles or faster, and no earlier packet of
``A`` queued for ``o``. The bound counts the one tile at which ``h``
contends. A packet that has started on an output holds the credits for all
its flits, so once started it waits for nothing but its sender.

- Age. The waited time of ``h`` counts from its entry into the block. Within
  512 cycles ``h`` is saturated, and from then on no header is older. A
  saturated header of ``B`` ties with it, in least-recently-granted order.
- Claim. From then on, in every cycle that starts with ``o`` neither held nor
  claimed, ``h`` is granted, or claims ``o`` because it lacks credits or
  because ``A`` is inside a packet, unless a saturated header of ``B`` that is
  ahead of it in that order is granted or claims first. That header then goes
  first, and ``h`` is ahead of ``B`` after it.
- Credits. The two claims, that of the header ahead of ``h`` and that of
  ``h``, wait for the credits their packets lack, one every ``P`` cycles: the
  ``2P`` for single-flit headers, and ``P`` more for each further flit of
  either packet.
- What else a claim waits for. The packet that holds ``o``, and the open
  packet of the claiming input, ``A`` or ``B``, each with at most two flits to
  go. These leave in consecutive cycles once their sender has sent them.
  With the pipeline from the block's ingress port to the tile and from the
  tile to the egress port, this is the ``16``.

The bound is thus ``512 + 2P + 16`` cycles for single-flit headers, with
``P`` more for each further flit, plus the cycles lost to senders' gaps,
counted apart:

- ``G_hold``, the cycles in which the packet that holds ``o`` waits for a
  flit that its sender has not sent;
- ``G_claim``, the cycles in which the open packet of the input that claims
  ``o`` waits for such a flit, while the claimed output idles and so do the
  other inputs' headers for it;
- ``G_own``, the cycles in which the open packet of ``A`` itself waits for
  such a flit, since ``A`` offers nothing else meanwhile.

A sender's gap has no bound in the block, and neither has the wait behind it.
The three terms say which part of a wait is the sender's and which the
block's. A header can lose cycles to gaps in several packets in turn, each
counted once. The bound holds at every ``DEPTH`` from 3 to 10, in the block
and at the tile's own ports with credits returned in every cycle.

Errors at the tile ports
~~~~~~~~~~~~~~~~~~~~~~~~

- A data flit that arrives at an input with no open packet, in arrival order,
  is not written. Its credit is still returned, in a later cycle if a grant
  credit leaves in the same cycle, and ERROR bit ``8 + k`` is set.
- A header that arrives while the previous packet of its input is incomplete
  sets ERROR bit ``16 + k``. The behaviour is undefined until the next reset.
- A credit that arrives while the output counter is already at ``DEPTH`` sets
  ERROR bit ``o``, and the count stays at ``DEPTH``.

Register bus
~~~~~~~~~~~~

``cfg_req`` is a one-cycle strobe, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` valid in the same cycle. ``cfg_ack`` is a one-cycle pulse in the
next cycle, and ``cfg_rdata`` is valid in that cycle and 0 in every other. A
write acts at the edge that ends the ``cfg_req`` cycle.

Tile registers
~~~~~~~~~~~~~~

=============  ==============  ===================  ==============================================================
``cfg_addr``   Name            Access               Content
=============  ==============  ===================  ==============================================================
0x00 to 0x07   OUT_FLITS[o]    RO, a write clears   flits sent on output ``o``, 32 bits, wraps
0x08 to 0x0F   IN_BLOCKED[i]   RO, a write clears   cycles in which input ``i`` held a flit or took one in and sent none, 32 bits, wraps
0x10           ERROR           W1C                  [7:0] credit overflow per output
                                                    [15:8] unexpected data flit per input
                                                    [23:16] header inside an open packet per input
0x11           STATUS          RO                   [0] idle, [1] ``route_stage``, [15:8] held outputs,
                                                    [23:16] claimed outputs
0x12           PARAM           RO                   [3:0] ``DEPTH``
other          none            RO                   0
=============  ==============  ===================  ==============================================================

All registers reset to 0, except the fields of STATUS and PARAM, which
reflect the tile's state and parameter. OUT_FLITS counts a flit in the cycle
in which it is on the output. IN_BLOCKED counts a blocked cycle one cycle
after it.

Tile reset
~~~~~~~~~~

``rst`` must be high for at least one ``clk`` cycle, because each state flop
takes it directly and the entry clock gates have it in their enable. The top
holds it for 16 cycles at power-up and for the whole core reset.
``in_valid``, ``out_credit`` and ``cfg_req`` must be low while ``rst`` is high,
which the top ensures. From the cycle after
the first edge at which ``rst`` is sampled high, ``out_valid``, ``in_credit``
and ``cfg_ack`` are low, and they stay low until flits or accesses arrive
after the reset. ``idle`` is high within two cycles after ``rst`` falls.
