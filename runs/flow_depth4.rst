Flow at DEPTH 4, both levels to GDS
===================================

The whole flow at ``DEPTH`` 4, from synthesis to GDS, tile first and then the
top with the routed tile's views. RTL at commit 9c412c6, flow at 515fe6f.
A clean ``make final-top`` took 9.5 minutes on 4 threads. The tile figures
are from the last tile run, with ``route_stage`` timed like every other input
(`early_signoff <early_signoff.rst>`_); the top figures are from the run
before, on the tile views of that time.

Tile (``xb_tile``)
------------------

==========================================  =================================
Figure                                      Value
==========================================  =================================
Synthesized cells                           33,296 (5,126 flops, 32 gates)
Die                                         163.8 x 52.4 um
Placed cells, utilization                   40,213, 66.8%
WNS at placement, before and after repair   -27.7 ps, +12.6 ps
WNS after the clock tree                    -3.5 ps
WNS at global route                         -38.5 ps
WNS, TNS after detailed route, extracted    -30.3 ps, -734.5 ps
Hold after detailed route (FF)              +9.3 ps
Clock insertion, skew (tile alone)          180 to 195 ps, 15 ps
Largest clock slew at a register            41 ps
Router DRC violations                       0
Final cells (no taps, fill)                 41,527, SLVT 25.6%
==========================================  =================================

Every one of the ten worst paths after routing starts at the input
``route_stage`` and ends in the allocator (``route_stage -> u_allocator.held[3]``,
-30.3 ps). After the 120 ps outside budget, 86% of the period is logic, and
about 26 ps goes to the derate on the reference pin. The flow cannot close
this, so it needs a change in the tile RTL or in the pin's place.

Top (``pathein_xbar``)
----------------------

==========================================  =================================
Figure                                      Value
==========================================  =================================
Synthesized cells                           27,232 (10,472 flops)
Die                                         361.5 x 241.1 um (1.499:1)
Placed standard cells                       45,005
WNS at placement, hold                      +119.7 ps, +56.8 ps
WNS, TNS after detailed route, extracted    -20.7 ps, -110 ps
Hold after detailed route (FF)              +4.8 ps
Clock insertion at the top's registers      257 to 450 ps
Router DRC violations                       3
Final cells (no taps, fill)                 48,298, SLVT 7.4%
==========================================  =================================

The three router violations are spacing between a VDD strap and the edge of
``u_req_s2_1`` on M4 to M6, at (175.7, 180.7) um. The tile clock gates are
reached about 245 ps before the top's last register, and flat skew over the
whole block has not been measured. The same run left 77 slew violations on
the ``test_mode`` and tile ``scan_in`` nets.

A later top run with those nets buffered and a trial offset of the M7 straps
ended detailed routing with 2,282 markers, all signal against signal
(Lef58EolKeepOut 1,075, Short 472), and extraction stopped (RCX-0577). Its
cause is not understood and it is not committed. Routing at the top is
marginal from run to run.

Block totals (own arithmetic on the final DEF files): 380,514 cells after
routing, of them 23.3% SLVT.

Not run: sign-off at either level beyond the early run, flat timing across
the hierarchy, IR drop, DRC and LVS decks, equivalence.
