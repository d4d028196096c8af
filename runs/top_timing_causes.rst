Setup at the top: where the time goes
=====================================

The top of record (flow of 9f806cb) misses setup by 55.9 ps at SS in its
whole sign-off run. We timed its final database again in the router's timer,
at SS for setup and FF for hold in func mode, with the flow's constraints and
extracted wires but without the 5% derates. That reading gives -51.5 ps and a
total of -1,110 ps over 58 endpoints, which fall into three groups:

=================================================  =========  ==========
Group                                              Endpoints  Worst (ps)
=================================================  =========  ==========
Cluster and slice ports into ingress flit banks        34        -48.9
Top registers into tile inputs                         18        -51.5
Tile through-path into edge credit registers            2        -46.0
Others (APB bridge, power-good, link stages)            4        -12.3
=================================================  =========  ==========

Ports into ingress flit banks
-----------------------------

These paths carry hold cells that hold far more than they need on the routed
top. We have not found why the repair put them in. In the database after the
clock tree, flit_q[44] below already had its HB4 cell and 84 ps of hold
slack, and flit_q[59] got two more cells later, on global routes. The port cl_req_flit[332] into
g_edge[4].u_cl_req.flit_q[44] passes an HB4 cell of 86 ps at FF and still has
126 ps of hold slack, and at SS the same cell costs 140 ps of setup:

.. code-block:: text

   hold30402/Y (HB4xp67_ASAP7_75t_R)            140.3   406.7 v   (FF, hold)
   g_edge[4].u_cl_req.flit_q[44]$_DFF_P_/D              125.7 slack (MET)

Of the top's 5,926 hold cells, 1,971 leave 12 ps or more of hold slack beyond
their own delay, and 82 of these lie on paths with under 20 ps of setup slack.
Many of them also stand far from the register that they serve, because the
channel rows beside the edge registers are full. The six slews over 320 ps
in the whole run are at such cells.

Top registers into tile inputs
------------------------------

The tile takes its inputs 120 ps after the mean clock arrival at its
registers (constraints/xb_tile_ports.sdc, as *Pathein-XBAR architecture*,
section Tile, gives). An edge register's clock-to-QN at SS is 50 to 90 ps,
and its output is inverted before the pin, so the wire and any buffer have
30 to 70 ps at most. In the worst paths the inverter or buffer after the
register stands far off. g_link[13].u_req.u_source_stage.credit_q sits 2.5 um
from the tile pin out_credit[5], yet its path runs through 105 um of wire,
and g_edge[2].u_cl_req.valid_q drives in_valid[1] of u_req_s1_0, 19.6 um away,
over 124 um. The tiles' own clock pins are reached at 221 ps, and the edge
registers at 420 to 465 ps, so the tile's internal tree (about 200 ps) puts
its registers level with the edge registers and no skew is left to spend.

Tile through-path into edge credit registers
--------------------------------------------

A flit that arrives without a header and outside a packet is dropped and its
credit returned in the same cycle (rtl/xb_tile_input_buffer.v, arrival_stray),
so in_valid reaches in_credit through the tile (530 ps at SS). Edge valid_q
to the tile, through it, and back to the edge credit_q takes the whole cycle.

ECO trial
---------

We tried, on a copy of the routed database, to take out the 82 hold cells
above where their own delay at FF was below their spare hold slack, to give
the 64 scan outputs a port buffer each, and then to run the routed repair
with its own rerouting of late nets. The result is kept only as a finding,
and nothing of it is in the flow:

=========================================  ==========  ========
Step                                       Setup (ps)  Hold (ps)
=========================================  ==========  ========
Routed top of record                          -51.5      +0.6
52 hold cells removed, 64 port buffers       -106.1     -52.2
After four rounds of routed repair            -51.0      -8.1
=========================================  ==========  ========

The removal broke hold by 39 ps at flit_q[44], because the wire to the far
hold cell was part of the hold delay, and the worst setup moved to the reset
input of u_rsp_s2_1, which we did not trace. The routed repair then undid most
of its own rounds (the route left over 4,700 markers around them).

Next steps
----------

- Repair hold only on extracted or global-routed wires, with the delay cell
  placed beside the register it serves, and take out the excess cells of the
  earlier stages by the same rule.
- Place the inverter or buffer after each edge register beside the tile pin,
  as the clamps already are, and keep the scan stitch off those nets.
- Give the stray-flit credit path more of the cycle in the tile budget, or
  register it, which is an RTL change after freeze.
- Each of these needs a new top layout and a whole run. None was made.
