Tile trial at DEPTH 8
=====================

The first synthesis and placement of the full-size tile, with the RTL default
of ``DEPTH`` 8, scan flops swapped in and eight chains stitched by location.

=================================  ===========================
Figure                             Value
=================================  ===========================
Synthesized cells                  42,656 (7,782 flops)
Synthesized area                   6,138 um2
Placed cells (no taps)             49,807, 7,246 um2
Utilization                        66.2%
SLVT share                         24.3%
WNS, TNS after legalization        -23.9 ps, -440.4 ps
WNS after setup repair             +16.2 ps
Hold after repair                  +15.7 ps
=================================  ===========================

The worst paths before repair ran from the register bus address into the
32-bit counters of the register unit (-23.9 ps, 26 cells), and from the input
pins through the arrival-cycle request to the buffer entry state (-17.5 ps)
and to ``in_credit`` (-12.8 ps). All were within 5% of the period.

Placement results moved by about 20 ps between placement seeds, so a setup
repair that only sizes and buffers was added to the placement stage.

The size led to the depth study in `depth_choice <depth_choice.rst>`_.
