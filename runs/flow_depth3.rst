Flow at DEPTH 3 and the 62% outline
====================================

The RTL of 279ae1e (``DEPTH`` 3, clock-gated flit banks) synthesized at
30,455 tile cells (4,124 um2) and 27,617 top cells of its own. The outline
comes from ``scripts/outline.py``, which holds both levels at 62% at the
floorplan. Several outlines were tried before one routed at both levels. Each
was judged at global route.

Tile
----

=====================================  =========  ========  ===========  ============
Tile                                   Start      GR WNS    Router DRC   Final WNS,
                                       util.                             hold (flow)
=====================================  =========  ========  ===========  ============
157.3 x 49.7 um, no padding            61.9%      -100 ps   65           -45.9, +8.7
157.5 x 49.7 um, padding 1 site        61.8%      -15 ps    0            +0.5, +9.6
155.4 x 50.8 um (180 rows), padding    61.3%      not kept  0            +0.5, +12
157.1 x 49.7 um (176 rows), padding    62.0%      overflow  not routed   not routed
157.0 x 50.2 um (178 rows), padding    61.4%      not kept  0            -1.0, +12.4
=====================================  =========  ========  ===========  ============

The crossbar sends every input's flit across the whole tile to all eight
outputs, so its wires run east and west. With no room between cells, 76% of the
tile asked for more than detailed routing could fill (up to 135% near the input
pins of ports 1 and 2), the routed repair stalled with "the wires are crowded",
and 65 violations stayed. A site of padding each side of every cell in global
placement cleared it; a lower density alone (0.64) read -34 ps at global route.
A tile of 176 rows at 62.0% overflowed global routing again, so the outline
keeps the tile at 178 rows or more.

The worst tile path is combinational from a port to a port (``out_credit`` to
``in_credit``, and ``in_flit`` to ``in_credit``), with 120 ps outside the tile
at each end. On the 157.5 um tile sign-off's slack check passed (30 of 30)
where the flow read -1.5 ps.

Top
---

Each top outline was placed and routed globally with the tile's abstract:

==========================================  ================================================
Outline                                     Global route
==========================================  ================================================
Bands weighted 1.6, channels 0.9 to 1.1,    failed: 4,286 nets to cross the upper west
central channel 3.9 um with rows            tiles, 3,258 tracks (M7 over ``u_req_s2_1``)
Channels twice the bands, central           failed: 456 nets beside the upper tiles in the
channel 3.9 um with rows                    central channel, 259 tracks
Same, central channel 8 um with rows        routed (rows at 52%, not a 62% outline)
Same, central channel 9 um with rows        failed: 2,965 nets across the central channel's
                                            edges, 1,854 tracks; bands overflowed east-west
Central channel 11.8 um without rows        first route passed; the route after repair
                                            stopped with 11 gcell edges short of tracks
Same, a fifth of tracks left to detailed    global route finished; 904 router violations
routing, small overflow allowed, tile scan  under the north pins (M3 and M5 pins over the
ports beside their tiles                    north band's cells)
Same, north and south pins on M5 alone      routed with no violation
==========================================  ================================================

The congestion maps were read by band and channel. In the first outline the
egress and link-target banks of the upper rows did not fit beside their tiles,
because the bands had most of the rows, so the placer moved them past the
tiles and their wires crossed the tiles again on M7. A tile output has 120 ps
outside the tile, so its clamp and the register that it feeds must stand
beside it, and each row channel holds two 592-flop banks. The row channels now
get twice the bands' rows. The central channel carries the cfg, scan and
reset wires of the tiles' short edges and needs its whole width for routing,
so it has no rows.

The last layout (flow of 9f806cb, with the north and south pins on M5 alone, RTL of
279ae1e, top at 8 threads) is the one signed off in
`signoff_top_depth3 <signoff_top_depth3.rst>`_. Its flow figures:

====================================  ================================
Figure                                Top, flow
====================================  ================================
Setup, SS, after the routed repair    -51.5 ps
Hold, FF                              +0.6 ps
Router violations                     0
Slew and capacitance misses           6
Flat core_clk insertion, skew, SS     373.7 to 420.0 ps, 46.4 ps
Flat core_clk insertion, skew, FF     243.5 to 282.2 ps, 38.7 ps
====================================  ================================

The setup misses are the paths into and out of the tiles and the edge
registers: a tile's input needs its data 120 ps after the tile's clock, and
the edge registers that launch it are clocked about 35 ps later than the
tile's registers, so the paths from ``valid_q`` of an ingress edge to a tile
input miss by up to 51 ps. Ingress paths from the cluster ports carry a hold
cell each, because the port's early arrival is the mean clock arrival, and
miss by up to 49 ps at SS. The routed repair stopped there: each further round
brought router violations or lost hold. Closing them needs the edge registers
clocked earlier than the tiles (useful skew) and the hold cells placed at the
register end of the port wires; neither was tried in this run.

Hold repair once resized the port buffers into delay cells, which then drove
the 50 um wires across a tile with edges of 515 ps and cost 220 ps of setup
at global route. Keeping the port buffers out of hold repair put 3,100 hold
cells into the bands instead and overflowed the north band; that change was
taken back. Running ``repair_design`` on the global routes added 8,746
buffers and left 2,437 router violations; it was taken back too.
