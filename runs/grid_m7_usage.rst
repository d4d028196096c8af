M7 room for a denser grid over the tiles
========================================

Sign-off's drop solver feeds each tile's VDD_XB and VSS current in at the
middle of its M6 pin strips, so its figure falls only where more top straps
land near every strip, evenly along it. The links between stage 1 and stage 2
run north and south over the tiles on M7, so the room for more M7 straps was
measured from the routed top's global route before any grid change.

Method
------

``scripts/m7_usage.py`` reads the top's global-route guides
(``groute.guide``) and the final DEF of the top of record (flow of ee7b7cf at
8 threads). Each M7 guide adds one net to every gcell it covers (gcells of
0.57 um). The free tracks of a gcell column are its M7 tracks (0.064 um pitch)
less those within a track width and a spacing of a supply strap. Usage is the
demand over the free tracks of a region, and the worst cut is the highest
ratio along one gcell row of the region. The regions are the tile outlines
(tile rows), the channels between tile rows inside the tile columns (row
channels), the channel between the two columns (central channel), and the
bands outside the tile array (edges).

.. code-block:: text

   python3 scripts/m7_usage.py --def build/pathein_xbar/final.def --guide build/pathein_xbar/groute.guide

   M7 straps: VDD 46, VDD_XB 45, VSS 45
   region             tracks     free     used   usage  worst cut   over
   tile rows         1732171  1269741   504622   39.7%      51.4%     29
   row channels       196280   143880    43234   30.0%      61.9%    105
   central channel     73884    54234     7346   13.5%      30.4%      6
   edges              232850   211090    26073   12.4%      52.0%    156

The counts are track-gcells. "over" counts gcells whose guides exceed the free
tracks by this estimate, which ignores the router's own adjustments.

Room over the tile rows
-----------------------

The three straps of each 7.2 um group block 30 of its 112.5 tracks. Over the
tiles the VDD strap serves no pin, because the tiles draw nothing from VDD.
By arithmetic on the figures above, with the free tracks scaled:

=====================================  =======  ============  =========
M7 over the tile rows                  Blocked  Mean usage    Worst cut
=====================================  =======  ============  =========
VDD, VDD_XB, VSS every 7.2 um (now)    27%      39.7%         51.4%
VDD_XB, VSS every 4.8 um               27%      39.7%         51.4%
VDD_XB, VSS every 3.6 um               36%      45.2%         58.5%
VDD_XB, VSS every 2.4 um               53%      62.4%         80.7%
=====================================  =======  ============  =========

Putting only the tile nets over the tiles, at 4.8 um, gives each tile 1.5
times its contacts at the same M7 usage, and 3.6 um doubles them at 58.5% on
the worst cut. M7 is already at the widest strap the kit allows (0.544 um),
so wider M7 straps are not possible. M8 and M9 straps fill 9.9 um of every
10 um group, so M9 cannot widen either.

Trial: only the tile nets over the tiles
-----------------------------------------

The top was built to global route in a scratch clone with a grid of its own
over each tile: VDD_XB and VSS straps every 4.8 um in the tiles' macro grid,
which cuts the core grid's M7 straps over the tiles. That gives each tile 288
contacts a net in place of 198 or 189 at the same M7 use, and every tile sees
the same contacts in its own frame, so one tile run serves both columns. The
tile's drop run was fed at the new contacts (``--only power,ir``, 13 minutes,
VDD_XB and VSS 288 feed points each, the map within 0.001% of the tile's
current), and the top was solved with that map as in
`ir_tile_map <ir_tile_map.rst>`_, on the trial's clock-tree DEF.

=======  =====  ==========================  ====================
Net      Power  Straps of record (7.2 um)   Tile nets at 4.8 um
=======  =====  ==========================  ====================
VDD_XB   1.00x  2.35%                       2.34%
VSS      1.00x  1.29%                       1.04%
VDD_XB   1.25x  2.94%                       2.93%
VSS      1.25x  1.62%                       1.30%
=======  =====  ==========================  ====================

The largest contact current fell from 0.275 to 0.184 mA, and VSS gained a
quarter, but VDD_XB did not move. Its drop lies above M7, in the feed from
its 10 bumps through the M8 and M9 mesh to the request column, whose tiles
hold the worst contacts (2.12% to 2.34%, against 1.65% to 1.82% on the reply
column). More M7 over the tiles therefore cannot close VDD_XB, and the next
change must give the request column a stronger feed from above, such as more
VDD_XB bumps over it. Global routing of the trial (4 threads) reported 79
vertical and 1,482 horizontal gcells over capacity before repair, against 19
and 1,750 on the layout of record, so the 4.8 um straps cost some vertical
room. The trial was not routed, and its timing was not compared, because it
ran at another thread count than the layout of record.

Not done
--------

- No grid change was adopted or signed off.
- A first attempt to solve the grid regenerated on the final DEF in a scratch
  session left M9 shapes unconnected at the die edge, and the solver refused
  it (PSM-0069). The trial above was built by the flow instead.
- The usage above is from guides, not from the router's capacity model or
  the detailed routes.
