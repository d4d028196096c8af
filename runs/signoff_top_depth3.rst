Top sign-off at DEPTH 3
=======================

Whole run of ``signoff run signoff/pathein_xbar.toml --record`` on the top
built by the flow of 9f806cb at 8 threads, from the RTL of 279ae1e, with the
tile of `signoff_tile_depth3 <signoff_tile_depth3.rst>`_ (whose whole run
passed on the same GDS) and the testbench of bfb7e32. It took 39 minutes.

::

   OPEN  slack        46 of 51 items passed
           fail setup/func/SS: -0.055873 ns, g_edge[2].u_cl_req.valid_q$_DFF_P_/QN to
           u_req_s1_0/in_valid[1]; 51 of 26140 endpoints miss
           fail hold/func/FF: -0.001676 ns, sl_rsp_flit[166] to g_edge[2].u_sl_rsp.flit_q[22];
           6 of 26136 endpoints miss
   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 6 pins over; worst g_edge[1].u_cl_req.flit_q[46]/D 0.378 ns
           fail port_buffers: 64 ports meet logic with no buffer or pad between: scan_out[0] ...
   PASS  power        4 of 4 items passed
           note: each xb_tile counts with the 18.29 mW of its own run
   FAIL  ir           1 of 3 items passed
           drop/VDD 1.3941 %; fail drop/VDD_XB 2.5066 %, fail drop/VSS 2.673 % (at most 2.1)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL pathein_xbar (not signed off): 26 passed; failed: ir, electrical;
   open: slack; not applicable: frozen, antenna, rebuilt, faults, record

====================================  ======================  ======================
Figure                                DEPTH 4 (ef721f8)       DEPTH 3 (this run)
====================================  ======================  ======================
Die                                   377.8 x 251.9 um        349.8 x 233.3 um
Top rows at the floorplan             not judged              62.0%
Placed cells, top and block           45,005, 366,709         52,476, 375,684
Setup, func, SS                       -31.8 ps                -55.9 ps
Hold, FF, worst mode                  -47.3 ps (shift)        -1.7 ps (every mode)
Slews over the limit, port buffers    18 and 2 caps, 0        6, 64 ports without
Power, TT, workload window            48.4 mW (no tiles)      178.1 mW (146.4 tiles)
Drop VDD, VDD_XB, VSS (2.1%)          8.96% VDD, 8.31% VSS    1.39%, 2.51%, 2.67%
Crossings                             82 unlisted             pass, 11 of 11
Levels                                fail (restreamed GDS)   pass
Mutants, all and control              24 of 30, 15 of 20      26 of 30, 16 of 20
Router violations, DRC deck           0, pass                 0, pass
====================================  ======================  ======================

Closed since the first run: crossings (the entries were added), levels (the
tile's whole run passed on this GDS), the shift-mode hold from ``scan_in``
(the flow now gives the scan inputs the shift mode's early arrival, so their
chain heads get hold repair), the scan clamp slews (every clamp is fixed at its
tile pin), mutants (new bench checks), and the tiles' power in the top's power
and drop (sign-off now counts each tile with its own run).

Still open, each in ``signoff/pending``:

- Setup. The tiles' inputs need their data 120 ps after the tile clock, and
  the edge registers that launch them are clocked about 35 ps after the tiles'
  registers. Ingress flit paths from the cluster ports carry a hold cell each
  and miss at SS. Useful skew for the edge registers was not tried.
- Hold, -1.7 ps on six ``sl_rsp`` ingress paths. The flow read +1.0 ps.
- Electrical. Hold cells drive the port wires across a tile (six slews), and
  the 64 tile scan outputs reach their ports from the fixed scan clamps with no
  port buffer, because placement's port buffering leaves those nets alone.
- Drop on VDD_XB and VSS. With the bumps as sources and the tiles' current in,
  the top's grid drops 2.51% and 2.67% against its 2.1% share. At 1.25 times
  the peak power, with the tile's own 0.23%, the block comes to 1.7% on VDD,
  3.4% on VDD_XB and 3.6% on VSS against the specification's 3%. The
  project's own estimate had read 1.8% and 1.6% with a guessed 50 mW for the
  top's cells; sign-off measured 31.8 mW of top cells and 18.29 mW a tile, so
  the gap is in the estimate's grid model, not its power. Denser M7 straps
  (5.4 um instead of 7.2 um) were estimated at 1.7% and 1.3% in the project's
  model but take 38% of M7's tracks over the tiles, and were not tried.

Gap between the flow and sign-off, which sets the routed repair's margins
(5 ps of setup, 10 ps of hold in hand): setup read -51.5 ps in the flow and
-55.9 ps at sign-off (4.4 ps worse), hold +1.0 ps and -1.7 ps (2.7 ps
worse). Both gaps lie inside the margins; the repair did not reach them.

Not judged: ``frozen``, ``rebuilt`` and ``faults`` (nothing listed),
``antenna`` (the kit has no antenna rules) and ``record`` (figures written,
not compared). The deck ran on 168 of the die's 840 windows.
