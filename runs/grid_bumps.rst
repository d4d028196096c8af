Bump map for the tiles' own current
===================================

With each tile's own current at each contact, the top's grid missed its 2.1%
share on VDD_XB (2.35%, `ir_tile_map <ir_tile_map.rst>`_), and more M7
straps over the tiles left it at 2.34% (`grid_m7_usage
<grid_m7_usage.rst>`_). The worst contacts sat on the west edge of the request
column (x = 15.5 um), in the tiles' upper half. The tile draws most of its
current in its west third:

.. code-block:: text

   tile current by 20 um of x (request map, mA)
   VDD_XB  0:3.96 20:4.70 40:2.61 60:3.29 80:2.70 100:2.90 120:2.53 140:3.45
   VSS     0:3.04 20:4.54 40:4.09 60:3.26 80:2.65 100:1.81 120:3.77 140:2.98

Both columns face the same way in x (the reply column is flipped about the x
axis only), so the request column's west third lies under the die's west edge
column of bumps, and the reply column's under the central column. In the old
map both of those columns carried only VDD and VSS, and the nearest VDD_XB
bumps of the request column were 50 um away.

Change
------

The straps stay as they are. Only the net of each bump changes, so the
floorplan DEF and the layout of record are unchanged (the floorplan was run
again and its DEF compared equal), and only the bump table and sign-off's
sources (``signoff/pathein_xbar_sources.toml``) follow. The counts stay at 18
VSS, 10 VDD_XB and 7 VDD.

.. code-block:: text

            new              old
   north    S D S D S X S    S X S D S X S
            X S X S X S D    D S X S X S D
            S X S D S X S    S X S D S X S
            X S X S X S D    D S X S X S D
   south    S D S D S X S    S X S D S X S

   S VSS, D VDD, X VDD_XB; west on the left

VDD_XB takes the west column's odd bumps (0, 1) and (0, 3), and VDD moves to
the outer bumps of the next column, (1, 0) and (1, 4), which sit near the
channel cells of the north and south edges. The east side is unchanged.

Trials
------

Each bump table was solved on the routed top of record (flow of ee7b7cf at 8
threads, tile of 9f806cb at 4 threads) with the project's own solver: VDD_XB
and VSS with the tile current maps of `ir_tile_map <ir_tile_map.rst>`_, and
the drawn abstract that reproduces sign-off's figure (all of a tile's current
at its strip middles). VDD was solved with the top's power shared by cell
area, and for the short list with each instance's power from the top's
sign-off run, which gave 1.42% for the old map against sign-off's 1.41%. The
bump tables of the trials were scratch copies; only the adopted one is in the
repository. All figures are at sign-off's power.

=====================================  ======  =====  ===========  =========  ======
Bump table                             Map     Map    VDD (area,   Drawn      Drawn
                                       VDD_XB  VSS    instance)    VDD_XB     VSS
=====================================  ======  =====  ===========  =========  ======
old (VDD where i mod 3 = 0)            2.35%   1.29%  1.06, 1.42%  2.51%      2.65%
VDD only on the central column         1.62%   1.29%  3.21%        2.44%      2.65%
as above, VDD on (0, 2) and (6, 2)     1.62%   2.18%  1.60%        2.44%      2.67%
VDD on (1, 1) and (1, 3) from VSS      1.85%   1.92%  1.00, 1.36%  2.44%      3.19%
VDD on (1, 2)                          1.85%   1.29%  1.56, 1.70%  3.21%      2.65%
VDD on both edge rows                  1.87%   1.29%  1.23, 1.54%  3.72%      2.65%
**adopted**                            1.85%   1.29%  1.23, 1.39%  3.68%      2.65%
old, grid moved 10 um east             3.00%   1.23%  1.05%        2.41%      2.63%
=====================================  ======  =====  ===========  =========  ======

With each instance's power for the top's own cells as well, the adopted map
reads 1.85% on VDD_XB and 1.21% on VSS, and the table with VDD on (1, 1) and
(1, 3) reads 2.04% on VSS, too close to 2.1% to adopt.

Every table that brings VDD_XB under 2.1% takes the bumps near the tiles'
middles from it, so the drawn abstract, which feeds the whole tile there,
reads higher. That abstract is not how a tile draws its current, so we judge
the grid by the current maps, and the drawn figure stays a listed tool
limitation in the pending row.

Result
------

``make ir-tile-map`` and ``make ir-tile-map-table`` on the layout of record
with the adopted table (the request map from the tile's whole run of this
release, the reply map as in `ir_tile_map <ir_tile_map.rst>`_):

.. code-block:: text

   PASS ir_tile_map: VDD_XB 1.85% at x1.00 power (at most 2.1%)
   PASS ir_tile_map: VSS 1.29% at x1.00 power (at most 2.1%)
   1.25 VDD_XB 2.31 % 16.20 mV 140 sources, power x1.25
   1.25 VSS 1.62 % 11.30 mV 231 sources, power x1.25

=======  =====  ===========  =================  ==========  =============
Net      Power  Old map      Adopted map        Even split  Drawn abstract
=======  =====  ===========  =================  ==========  =============
VDD_XB   1.00x  2.35%        **1.85%**          1.68%       3.68%
VSS      1.00x  1.29%        **1.29%**          1.14%       2.65%
VDD_XB   1.25x  2.94%        2.31%              2.10%       4.60%
VSS      1.25x  1.62%        1.62%              1.43%       3.32%
=======  =====  ===========  =================  ==========  =============

The worst contact of each request tile now reads 1.35% to 1.77% on VDD_XB
(2.18% to 2.35% before), and the reply column, whose bumps did not change, is
now the worst at 1.71% to 1.85%. The largest contact current stays 0.275 mA.
By arithmetic with the tile's own drop, 1.25 x (1.85% + 0.212%) gives 2.58%
on VDD_XB and 1.25 x (1.29% + 0.227%) gives 1.90% on VSS, both under 3%.
``make ir-tile-spread-table`` gives the even split and the drawn abstract.

On the top with its chains ordered on the tree
----------------------------------------------

``make THREADS=4 ir-tile-map-table`` and ``make ir-tile-map`` ran again on the
top of 5b1e49a (`scan_tree <scan_tree.rst>`_), whose grid, bumps and tile
contacts are unchanged, with the top's power of that run (179.2 mW). Both
tile maps were made again by the runs ``--only power,ir`` of
``signoff/xb_tile.toml`` and ``signoff/xb_tile_reply.toml`` (about 17 and 20
minutes at ``-j 2``); each again carries the tile's 26.135 mA within 0.001%.

.. code-block:: text

   PASS ir_tile_map: VDD_XB 1.85% at x1.00 power (at most 2.1%)
   PASS ir_tile_map: VSS 1.32% at x1.00 power (at most 2.1%)
   1.25 VDD_XB 2.31 % 16.20 mV 140 sources, power x1.25
   1.25 VSS 1.64 % 11.50 mV 231 sources, power x1.25

The largest contact current is 0.2752 mA. By arithmetic with the tile's own
drop, 1.25 x (1.85% + 0.212%) gives 2.58% on VDD_XB and 1.25 x (1.32% +
0.227%) gives 1.93% on VSS, and sign-off's VDD figure of that run gives
1.25 x 1.47% = 1.83%, all under 3%.

Not done
--------

- The trials other than the adopted table were not kept in the repository.
- The tile's current maps were not made again, because the tile and its
  contacts did not change.
