Flow at DEPTH 4, both levels to GDS
===================================

The whole flow at ``DEPTH`` 4, from synthesis to GDS, tile first and then the
top with the routed tile's views. RTL at commit 9c412c6, flow at 515fe6f.
A clean ``make final-top`` took 9.5 minutes on 4 threads. The tile's SDC
then had a setup false path on ``route_stage``, which was removed afterwards
because early sign-off found the input cut in every mode
(`early_signoff <early_signoff.rst>`_).

Tile (``xb_tile``)
------------------

========================================  =================================
Figure                                    Value
========================================  =================================
Synthesized cells                         33,296 (5,126 flops, 32 gates)
Die                                       163.8 x 52.4 um
Placed cells, utilization                 40,213, 66.8%
WNS at placement, before and after repair -27.7 ps, +12.6 ps
WNS after the clock tree                  -3.5 ps
WNS at global route                       -38.5 ps
WNS after detailed route, extracted       -23.3 ps
Hold after detailed route (FF)            +9.0 ps
Clock skew (setup, worst pair)            121.7 ps
Insertion, latest register                196 ps
Router DRC violations                     0
Final cells (no taps, fill)               41,527, SLVT 25.6%
========================================  =================================

The worst path after routing runs from ``in_flit[572]`` through the
arrival-cycle request to ``u_allocator.held[1]``. It carries the 120 ps
outside budget of the tile's input ports.

Top (``pathein_xbar``)
----------------------

========================================  =================================
Figure                                    Value
========================================  =================================
Synthesized cells                         27,232 (10,472 flops)
Die                                       361.5 x 241.1 um (1.499:1)
Placed standard cells                     45,005
WNS at placement, hold                    +119.7 ps, +56.8 ps
WNS after detailed route, extracted       +92.3 ps
Hold after detailed route (FF)            +10.3 ps
Clock skew (setup, worst pair)            244.3 ps
Router DRC violations                     3
Final cells (no taps, fill)               48,298, SLVT 7.4%
========================================  =================================

The three router violations are spacing between a VDD strap and the edge of
``u_req_s2_1`` on M4 to M6, at (175.7, 180.7) um. The skew figure counts the
tile clock gates as sinks, so it is not the flat register skew that the
specification limits. Neither has been worked on yet.

Block totals (own arithmetic on the final DEF files): 380,514 cells after
routing, of them 23.3% SLVT.

Not run: sign-off at either level beyond the early run, flat timing across
the hierarchy, IR drop, DRC and LVS decks, equivalence.
