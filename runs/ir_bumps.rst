IR drop with the bumps as sources
=================================

The top's first whole sign-off read 48.4 mW for the block and a static drop
of 8.96% on VDD and 8.31% on VSS, fed at the fourteen M9 pin shapes of each
net. Each tile's own run gave 21.47 mW, so the eight tiles were missing from
the top's figure. Sign-off counts a hardened block with the power of its own
whole run, and only when that run passed on the same GDS and RTL. The tile's
GDS had been streamed again, so the tiles counted with their timing views,
which hold no power. VSS then dropped less than VDD, although it returns the
current of both supplies.

We changed four things:

- The top and the tile take power and drop over the workload run's measured
  window (``window_start_ns`` to ``window_end_ns``), where all 32 inputs
  offer a single-flit packet with a random destination and payload in every
  cycle, not over reset, warm-up and drain. The tile's power rose from
  17.36 mW to 18.43 mW, on two layouts of the same netlist.
- The top is fed at the bumps. ``scripts/bumps.py`` turns the floorplan's bump
  table into ``power.sources``, points every 2 um along each bump's own M9
  straps under its 16 um pad.
- The tile is fed only where the top's M7 straps land on its M6 pins. The
  same script takes these contacts from the top floorplan.
- The top's grid was rebuilt, because the project's estimate gave 11.3% on
  VSS with the planned one (below).

What was run
------------

- ``signoff run --only power,ir`` of the tile on three layouts that the flow
  built one after the other at 4 threads from one netlist: 157.5 x 49.7 um,
  155.4 x 50.8 um, and 157.0 x 50.2 um, the tile of the outline with an
  11.8 um central channel. The last was fed at the contacts of each tile
  column of the new top grid.
- The project's own estimate (``flow/common/ir.tcl``) on the placed top of the
  349.8 x 233.3 um outline with that tile, once with the planned grid and once
  with the new one, and for the steps between them on the placed top of an
  earlier 339.7 x 229.0 um outline. Resistances are the platform's per
  square and per cut. The own cells are given 50 mW, spread by area (the
  first whole run gave 48.4 mW over the whole bench run), and each tile
  18.43 mW.

No top of the current outline was routed, so sign-off's ``power`` and ``ir``
could not run at the top. Its extraction needs routed nets.

.. code-block:: text

   tile, window, contacts of u_req_s1_0 (M7 every 7.2 um)
   pass total: 18.29 mW on the run test=workload, mode func, corner TT
   note: activity is counted from 346.1 to 1597.1 ns of the run's 1627.13
   pass drop/VDD_XB: 0.212 % (at most 0.3), 1.48 mV at clkbuf_leaf_89_clk (143.478, 47.25)
   pass drop/VSS: 0.22671 % (at most 0.3), 1.59 mV at _33507_ (143.505, 47.52)
   note: static, with ideal supplies: VDD_XB at the 198 points of power.sources;
         VSS at the 189 points of power.sources

The reply column's tiles sit 3.98 um further along the straps. Their contacts
gave 0.213% on VDD_XB and 0.224% on VSS, so the request column's stand for
both.

The tile
--------

================================================  =========  ========  ========
Tile run (TT, workload)                           Power      VDD_XB    VSS
================================================  =========  ========  ========
155.4 um tile, whole run, M6 pins ideal           17.36 mW   0.194%    0.245%
157.5 um tile, window, M7 contacts every 10.8 um  18.43 mW   0.313%    0.257%
157.0 um tile, window, M7 contacts every 7.2 um   18.30 mW   0.212%    0.227%
================================================  =========  ========  ========

Fed at the contacts of the planned 10.8 um straps, VDD_XB missed its 0.3%
next to a clock buffer 3 um from the nearest contact. With straps every
7.2 um it read 0.212%, near the 0.194% of ideal pins at the whole run's
lower power.

The top
-------

The planned grid had one 1.6 um M8 and M9 strap of each net every 50 um and
one net in three bumps. On the placed top of an earlier 339.7 x 229.0 um
outline, groups of straps every 10 um took VSS from 10.42% to 3.72%, M7
straps every 7.2 um to 2.95%, and VSS on every other bump to 1.78%, with
VDD_XB then at 2.39%. The rows below are all on the 349.8 x 233.3 um outline:

======================================================  ======  ======  ======
Top grid (own estimate, 50 mW cells, 8 x 18.43 mW)      VDD     VDD_XB  VSS
======================================================  ======  ======  ======
planned grid                                            3.54%   5.93%   11.26%
new bumps and M8 and M9, M7 0.544 um every 10.8 um      2.57%   1.82%   2.28%
new grid, M7 0.544 um every 7.2 um                      1.63%   1.76%   1.60%
M7 0.288 um every 7.2 um                                1.81%   1.85%   1.90%
M7 0.544 um every 5.4 um                                1.48%   1.71%   1.33%
new grid at 1.25 times the power                        2.03%   2.20%   2.00%
======================================================  ======  ======  ======

The new grid:

- Bump (i, j) carries VSS where i + j is even (18 of 35 bumps, the corners
  among them). Of the others, every third column carries VDD (7, the edge
  columns and the one over the central channel) and the rest VDD_XB (10,
  all over the tiles).
- M8 and M9 carry no signals. Their straps repeat every 10 um in groups of
  VDD_XB, VDD and VSS, 3.3 um apart, 2.0 um wide on M8 (the layer's maximum)
  and 2.3 um on M9, with one group centred under each bump row and column.
  A VDD_XB or VSS pad covers two straps of its net, and a VDD pad one.
- M7 straps of all three nets repeat every 7.2 um instead of 10.8 um, which
  takes 29% of M7's tracks instead of 19%. Much of the channel cells' drop
  lies in the rails and the stacked vias between straps, so narrower straps
  at that pitch, whose via stacks are smaller, lose part of the gain.

Straps every 5.4 um on M7 would take 38% of M7's tracks. We kept 7.2 um,
because the top's global route is already crowded.

Both levels
-----------

By our own arithmetic from the rows above, at 1.25 times the peak power:

======  ==========================  ======  ========
Net     1.25 x (top + tile)         Drop    Limit
======  ==========================  ======  ========
VDD     1.25 x 1.63                 2.04%   3%
VDD_XB  1.25 x (1.76 + 0.212)       2.47%   3%
VSS     1.25 x (1.60 + 0.227)       2.28%   3%
======  ==========================  ======  ========

Open
----

- The top's figures are the own estimate on a placed top, with the own
  cells' power guessed at 50 mW and spread by area. Sign-off's ``power`` and
  ``ir`` at the top need a routed layout with the new grid, and a passing
  whole run of the tile on the GDS that the top uses. The top then shows the
  tiles' power as ``macro_power_mw``, which a goal holds to at least 120 mW.
- The denser M7 straps were not routed. The top's global route of the
  planned grid already overflowed in the south band.
- The generated sources hold for this floorplan and this tile only.
  ``scripts/bumps.py`` must run again after either changes.
