Repairs of release 1.4
======================

Release 1.4 mends three faults of the RTL and one of the drop stand-in, and
rebuilds both levels once with all of them. The release's ``make signoff`` is
recorded in *Release 1.4 sign-off*.

APB access at a core reset
--------------------------

The core reset cleared the bridge's response registers together with its
acknowledge. An acknowledge that had risen just before the reset could still
be in the APB side's synchronizer, so the APB slave finished the access and
loaded the cleared response, error 0 and data 0. The response registers now
load only where the acknowledge rises and keep their value across a core
reset. The new bench run sweeps the reset over 42 offsets after the setup
phase of each access (``make bench-core-reset``, run ``apb_reset``).

==========================  =====================================  ===================================
Accesses, 42 offsets each   Before                                 After
==========================  =====================================  ===================================
AGE_TICK reads (0x33)       11 served with 0, no pslverr (18-28)   18 with pslverr, 24 served with 0x33
tile 0 PARAM reads          11 served with 0, no pslverr (24-34)   24 with pslverr, 18 served with 3
AGE_TICK writes             no failure visible at the port         17 with pslverr, 25 after the write
unmapped writes             11 without pslverr (18-28)             42 with pslverr
==========================  =====================================  ===================================

.. code-block:: text

   BENCH FAIL cycle 2303: read of 008 with core_rst_n low 18 core cycles after setup: served without pslverr, data 00000000, expected 00000033

The gate of the response bank loses its reset term, so the reset watch
counts 211 enables (``make bench-gate-reset``, all four runs pass). The gate
enable proof's reference carries the same change.

Egress flit at a core reset
---------------------------

The flit banks of the egress edge and of each link stage were clocked on
their valid input while the flush cleared the valid register, so in the
first flush cycle an egress port showed the flit in flight with its valid
low. Both enables are now ``(valid & ~flush) | source_clamped``. The run
``egress_reset`` streams from endpoint 1 to endpoint 11 in both networks and
asserts the core reset at ten phases.

.. code-block:: text

   BENCH FAIL cycle 158: request port 11: flit output changed to 1b1a98766dd361f267 with valid low, last flit sent 1b1a4f4c70cdaf24b0

Before the mend 12 port checks failed (six phases with a flit in flight, in
both networks). After it the run passes. The link stage's change is not
visible at any port.

Starved header at DEPTH 8 and 10
--------------------------------

A claim was set only for the oldest header that lacked credits. From
``DEPTH`` 8 up an output of a first-stage tile gets all its credits back
within each 5-cycle link loop, so it never ran short, and a header whose
input was inside a packet whenever the output was free never claimed. The
oldest header now also claims while its input is inside a packet.

A first try let the oldest header also claim a held output. It failed the
bench's held run, which needs a younger single flit to pass a write that
waits on a hold:

.. code-block:: text

   BENCH FAIL cycle 20692: net 0 port 0: the flit from 10 sent at 16817 arrived after the flit from 0 sent at 16816

``make bench-starve-depth`` runs the block case (cluster 8 holding slice 4
with a 30-cycle gap, then 2-flit streams from clusters 0 and 8, 1,200 packets
each) at ``DEPTH`` 8, 10 and 3, and the tile case at its own ports with
credits returned in every cycle at every ``DEPTH`` from 3 to 10.

=========================  ==========================================  ===============
Case                       Old rule                                    New rule
=========================  ==========================================  ===============
block, ``DEPTH`` 8         2,408 cycles, 1,185 younger packets passed  41 cycles
block, ``DEPTH`` 10        2,408 cycles                                41 cycles
block, ``DEPTH`` 3         39 cycles                                   39 cycles
tile, ``DEPTH`` 3 to 10    803 cycles at every depth                   36 cycles
=========================  ==========================================  ===============

The bounds are 560 cycles in the block and 561 at the tile. The allocator
model with a second packet stream finds the starved header with the new rule
switched off (``CLAIM_BUSY_INPUT``) and no error with it, in 362,915 states.

Every bench run at ``DEPTH`` 3 gives release 1.2's cycle counts and figures.
At ``DEPTH`` 8 the claimed output idles for a cycle or two while the claiming
input ends its packet:

=============================  ================  ================
``DEPTH`` 8, flits a cycle     Old rule          New rule
=============================  ================  ================
workload, request, reply       10.067, 10.056    10.067, 10.056
packets, request, reply        10.837, 10.911    10.531, 10.709
=============================  ================  ================

Drop stand-in
-------------

``make ir-tile-map`` gave the top's own cells the top's recorded power less
eight tiles. With the record holding the top's own cells alone (32.191 mW),
that shared 32.191 - 8 x 17.6275 = -108.8 mW among them, and release 1.3's
stand-in figures (VDD_XB 1.81%, VSS 0.40%) came from it. Both stand-in
scripts now take sign-off's ``own_power_mw`` of the top's whole run and stop
on a missing or non-positive figure, which the self-tests show with -108.8 mW
and with no figure. On release 1.4's layout, with 29.756 mW for the top's own
cells and each tile's current map from its own ``--only power,ir`` run
(``make ir-tile-map-table``):

==========  ================  ================  ==========================
Power       VDD_XB            VSS               Limit
==========  ================  ================  ==========================
1.0 x       1.74%, 12.2 mV    1.19%, 8.3 mV     2.1% (the top's share)
1.25 x      2.18%, 15.3 mV    1.48%, 10.4 mV    3% with the tile's own drop
==========  ================  ================  ==========================

With the tile's own drop at 1.25 times the power (0.294% and 0.332%) the
block reads 2.55% on VDD_XB and 1.90% on VSS against 3%. Sign-off's own
solver, which feeds each tile at its strip middles, reads 3.59% and 2.60% on
the same layout.

The ``tool:`` row was tried again afterwards with the installed sign-off
command, version 1.6d, in a run of its own on the same build (``signoff run
signoff/pathein_xbar.toml --only power,ir -j 4``, 4 min 56 s). It gave the
whole run's figures:

.. code-block:: text

   fail drop/VDD_XB: 3.5927 % (at most 2.1), 25.1 mV at u_req_s1_0 (90.489, 30.016)
   fail drop/VSS: 2.5999 % (at most 2.1), 18.2 mV at u_rsp_s1_0 (259.305, 205.832)
   figures: power_mw=172.75

Throughput on packets
---------------------

The specification's throughput target also holds for the packets run, which
offers packets of 1 to 3 flits with uniform lengths and destinations. The
bench's packets run on release 1.4's RTL (``make bench-one
RUN=test=packets,depth=N``):

=========  ================  ================
``DEPTH``  Request           Reply
=========  ================  ================
3          4.187             4.197
4          5.684             5.643
5          7.404             7.493
8          10.531            10.709
=========  ================  ================

At ``DEPTH`` 3 the run misses 6.4 flits a cycle. A header needs the credits
for its whole packet, so a 3-flit packet waits for the whole 3-entry buffer
downstream and a link carries 3 flits in 7 cycles. No change of the RTL or
of the flow control was tried. The miss is listed in ``signoff/pending``.

Layout and record
-----------------

Both levels were built from the repaired RTL with the flow of release 1.3,
and the tile's final report read +8.0 ps of setup and +13.9 ps of hold. Whole
``--record`` runs of both tile columns gave SIGNOFF FAIL on the power goal
and on the tile's own drop:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 739 s
           fail drop/VSS: 0.33243 % (at most 0.3), 2.33 mV at _40610_ (154.278, 27)
           fail pending/drop/VDD_XB: nothing fails under the pending row xb_tile:ir:drop/VDD_XB: remove the row

The worst cell, an AO33x2, stands at the tile's east edge, where VDD_XB
also reads its worst, 0.294%. The top's M7 straps give the tile its last VSS
contact column at x = 150.0 um and its last VDD_XB column at 154.8 um, so the
VSS current of the last 7 um runs along the M6 strips. Release 1.3's layout put its worst point at the clock root buffer on
VDD_XB instead. The drop is listed, not mended.

The top's whole run read -3.1 ps of setup at SS on three tile inputs, where
its own final report read +3.4 ps:

.. code-block:: text

   fail setup/func/SS: -0.003088 ns (at least 0), g_link[3].u_rsp.u_target_stage.flit_q[67]$_DFF_P_/QN to u_rsp_s2_1/in_flit[211]; 3 of 26152 endpoints miss, by 0.006967 ns in all

The link target stages sit on the top's deepest clock leaves, and sign-off's
extraction gives their launch clock 11 to 14 ps more delay than the routed
repair's own. The same second-stage tiles kept 73 ps or more of setup on
their outputs and 94 ps of hold on their inputs (a timing session on
sign-off's SPEF). Three tries on the routed repair alone:

=============================================  =====================  =====================
Routed repair                                  Flow's final report    Sign-off, setup SS
=============================================  =====================  =====================
Setup margin 5 ps (release 1.3's)              +3.4 ps                -3.1 ps, 3 endpoints
Setup margin 12 ps                             +2.5 ps                -4.2 ps, 3 endpoints
One buffer in each second-stage tile clock     +6.0 ps                -3.0 ps, 2 endpoints
Two buffers in each second-stage tile clock    +8.1 ps                +5.5 ps
=============================================  =====================  =====================

One buffer moved the tile clock by 10 ps, but its sharper edge raised the
tile's input setup by 2.7 ps, and the rerouted data path came out 6 ps slower.
Two buffers were kept, with the setup margin back at 5 ps. The whole
``--record`` run of the top on that layout ended in SIGNOFF OPEN with +5.5 ps
of setup, +9.4 ps of hold, 172.75 mW for the block and 29.76 mW for the top's
own cells, which the record now holds beside each tile's own run.
