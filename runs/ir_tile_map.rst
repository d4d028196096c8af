Top drop with each tile's own current at each contact
=====================================================

The stand-in of `ir_tile_spread <ir_tile_spread.rst>`_ splits each tile's
current evenly over the contacts of the top's straps. A tile draws its current
where its cells are, so some contacts carry more than their share. This run
takes the current of every contact from the tile's own drop solution and
solves the top's VDD_XB and VSS with it.

Current maps
------------

The tile's sign-off drop run is fed at the top's strap contacts and writes the
current of every segment of its grid. Each feed point sits at the net's
highest potential, so every segment at it carries current away, and the
feed point's current is the sum of those segments.
``scripts/tile_current_map.py`` finds the grid nodes inside each feed box of
the run's own script, sums them, and fails when the map misses the tile's
current (its power over 0.7 V) by more than 0.5%.

The two columns of tiles see the straps at different points. The request
column (upright) takes the map of the tile's whole sign-off run
(``signoff/xb_tile.toml``, fed at the contacts of ``u_req_s1_0``). The reply
column (flipped about the x axis) takes that of a run fed at the contacts of
``u_rsp_s1_0`` (``signoff/xb_tile_reply.toml``, ``--only power,ir``, 17
minutes, power 18.295 mW as in the whole run).

.. code-block:: text

   request VDD_XB: 198 feed points carry 26.1353 mA, tile 26.1353 mA, -0.000%; largest 0.2348 mA, 1.78 times the mean
   request VSS:    189 feed points carry 26.1354 mA, tile 26.1353 mA, +0.000%; largest 0.2609 mA, 1.89 times the mean
   reply VDD_XB:   189 feed points carry 26.1353 mA, tile 26.1353 mA, +0.000%; largest 0.2752 mA, 1.99 times the mean
   reply VSS:      198 feed points carry 26.1352 mA, tile 26.1353 mA, -0.000%; largest 0.2257 mA, 1.71 times the mean

The self-test in CI gives the script a map with one feed point short, which
fails at -10%.

Top solve
---------

``flow/top/ir_tile_map.tcl`` reads the routed top, takes the tiles' supply
pins off the two nets, and puts a sink of one 0.288 um pin on M6 over every
contact. Each sink draws its map current, mapped through its tile's
orientation. Every mapped point must land on a contact of that tile, and the
sinks of each tile must add up to its current within 0.5% (all sixteen came to
within 0.001%). The solve fails on either. Given the request column's map for
the reply column as well, no point of a flipped tile landed on a contact and
the run stopped with 1,556 faults. The top's own cells share the rest of the
top's 178.8 mW by area, and the bumps feed each net as in sign-off.

``make ir-tile-map`` judges the figures at sign-off's power against 2.1%, and
``make ir-tile-map-table`` prints both runs. They were run on the top from the
flow of ee7b7cf at 8 threads and the tile from the flow of 9f806cb at 4
threads (``IR_MAP_REQUEST_RUN`` set to the tile's whole run).

=======  =====  ====================  ===========  =================
Net      Power  Drawn abstract        Even split   Tile current map
=======  =====  ====================  ===========  =================
VDD_XB   1.00x  2.51%                 1.82%        **2.35% (16.4 mV)**
VSS      1.00x  2.65%                 1.13%        1.29% (9.1 mV)
VDD_XB   1.25x  3.14%                 2.27%        2.94% (20.6 mV)
VSS      1.25x  3.32%                 1.42%        1.62% (11.3 mV)
=======  =====  ====================  ===========  =================

Worst contact of each tile at sign-off's power:

==========  ======  ======
Tile        VDD_XB  VSS
==========  ======  ======
u_req_s1_0  2.18%   0.96%
u_req_s1_1  2.29%   1.06%
u_req_s2_0  2.35%   1.07%
u_req_s2_1  2.35%   0.97%
u_rsp_s1_0  1.85%   0.72%
u_rsp_s1_1  1.85%   0.77%
u_rsp_s2_0  1.82%   0.76%
u_rsp_s2_1  1.71%   0.73%
==========  ======  ======

The largest contact current is 0.275 mA (0.344 mA at 1.25 times the power).

With the tile's own current, VDD_XB misses the 2.1% share of the top's grid by
0.25 points, on the request column. The requirements judge 3% at 1.25 times
the peak power. By arithmetic, 1.25 x (2.35% + 0.212%) gives 3.20% on VDD_XB,
over 3%, and 1.25 x (1.29% + 0.227%) gives 1.90% on VSS. VDD is not fed by the
tiles, and 1.25 x 1.41% from sign-off gives 1.77%. The miss is the design's,
and a stronger grid over the tiles must close it. The room on M7 for more
straps there is measured in `grid_m7_usage <grid_m7_usage.rst>`_.

Later
-----

The miss was closed in the bump map rather than the straps: VDD_XB takes the
bumps over the request column's west third, where the tile draws most of its
current, and the same run on the adopted map reads VDD_XB 1.85% and VSS 1.29%
(`grid_bumps <grid_bumps.rst>`_).

Not checked
-----------

- The sinks are joined to the grid only through their contacts. The tile's
  own M6 strips, which also join the contacts of a strip, are left out, so
  the contacts cannot share current as they would in the tile. The map was
  made with every contact at one potential, while in the top they differ by
  a few millivolts.
- The request column's map came from the tile's whole run and the reply
  column's from a run of its own, each at the same power.
- VDD was not solved again.
