Top sign-off with early ingress clocks
======================================

Whole run of ``signoff run signoff/pathein_xbar.toml --record`` on the top
built by the flow of ee7b7cf at 8 threads (`flow_ingress_clocks
<flow_ingress_clocks.rst>`_), from the RTL of 279ae1e, with the tile of
`signoff_tile_depth3 <signoff_tile_depth3.rst>`_ (whose whole run and release
run passed on the same GDS) and the testbench of 829b5e5. It took 30 minutes.
Every check passed except the drop, which stays open under a ``tool:`` row of
signoff/pending (`ir_tile_spread <ir_tile_spread.rst>`_).

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        51 of 51 items passed
   PASS  power        4 of 4 items passed
           note: each xb_tile counts with the 18.29 mW of its own run
   OPEN  ir           1 of 3 items passed
           fail drop/VDD_XB: 2.5066 % (at most 2.1), 17.5 mV at u_req_s1_1 (90.489, 87.808) [open: tool: ...]
           fail drop/VSS: 2.6707 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]
   PASS  drc          3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=178.8 period_ns=0.8333 setup_slack_ns=0.014055 hold_slack_ns=0.005379 ...
   SIGNOFF OPEN pathein_xbar (not signed off): 28 passed; open: ir; not applicable: frozen,
   antenna, rebuilt, faults, record

====================================  ======================  ======================
Figure                                9f806cb                 ee7b7cf (this run)
====================================  ======================  ======================
Setup, SS, worst mode                 -55.9 ps, 51 endpoints  +14.1 ps
Hold, FF, every mode                  -1.7 ps, 6 endpoints    +5.4 ps
Slews over the limit, port buffers    6, 64 ports without     0, 0
Port registers from the mean          26.0 ps                 39.0 ps (at most 41.7)
Clock skew                            48.1 ps                 77.3 ps
Placed cells, top and block           52,476, 375,684         49,451, 372,659
Power, TT, workload window            178.1 mW (146.4 tiles)  178.8 mW (146.4 tiles)
Drop VDD_XB, VSS (2.1%)               2.51%, 2.67%            2.51%, 2.67%
Mutants, all and control              26 of 30, 16 of 20      26 of 30, 16 of 20
Router violations, DRC deck           0, pass                 0, pass
====================================  ======================  ======================

The top's slack and electrical checks now pass. The port registers sit closer
to their limit than before, because the ingress registers are built 35 ps
ahead of the mean on purpose. The drop figures are those of the solver that
feeds each tile's current at the middles of its pin strips; with one pin per
strap contact the same solver reads less than the limit (ir_tile_spread).
The top is not signed off, because only SIGNOFF PASS signs off.
