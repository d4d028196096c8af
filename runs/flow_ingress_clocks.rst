Top with early ingress clocks
=============================

The routed top of 9f806cb missed setup by 51.5 ps in the flow
(top_timing_causes). Right after its clock tree, 2,126 registers of the
ingress flit banks (``u_cl_req`` and ``u_sl_rsp`` of every edge) missed hold
by up to 41.9 ps at FF, because a tree balanced on the mean arrival clocked
them after the register that the port budgets count from. The delay cells
that hold repair put in front of them filled the channel rows, cost the port
paths their setup, and pushed 165 cells that drive or load tile pins across
their tile.

We changed two things in the top's flow (ce5eb3f and ee7b7cf):

- The clock tree builds the ingress flit banks and their valid registers
  35 ps ahead of the other registers (``aim_ingress_clocks`` in
  flow/top/load_corners.tcl). Their port paths then need less hold, and
  their paths into the tiles and the stray-flit credit path through the tile
  gain the same time.
- The 64 tile scan outputs, whose fixed clamps got no port buffer from
  placement, get a buffer beside their pins right after the tree.

Placement is unchanged (the flow of 9f806cb), and the tile is the tile of
record.

Aim
---

Sign-off holds each register on a port path within 5% of the period
(41.7 ps) of the mean arrival at every corner. We built the top from its
placement at three aims, each in a scratch folder at 8 threads, and read the
registers' offsets from the mean of all registers on the final database:

=====  ===============  ==============  =================================
Aim    Setup SS (flow)  Hold FF (flow)  Farthest port register, SS
=====  ===============  ==============  =================================
-50    +8.6 ps          +7.2 ps         -51.2 ps (``u_cl_req.flit_q``)
-40    +24.3 ps         +9.7 ps         -40.4 ps (``u_sl_rsp.flit_q``)
-35    +14.2 ps         +8.6 ps         -38.9 ps (``u_cl_req.valid_q``)
=====  ===============  ==============  =================================

The aim of -50 ps breaks the port skew limit, and -40 ps keeps 1.3 ps of it.
We took -35 ps. The egress and credit registers then sit up to 32.1 ps after
the mean at SS and 35.0 ps at FF.

Results
-------

``make THREADS=8 final-top`` in build/ gave the same figures as the scratch
build at -35 ps. Timing is the flow's own, at SS for setup and FF for hold:

=====================================  =================  =================
Stage                                  Before (9f806cb)   Early ingress
=====================================  =================  =================
Clock tree, after repair               -7.3, +0.8 ps      +3.6, +6.7 ps
Global route, after repair             -468.8, -1.6 ps    -116.3, +5.6 ps
Detailed route, before the ECO stage   -131.2, -6.1 ps    -56.7, +6.4 ps
Final                                  -51.5, +1.0 ps     +14.2, +8.6 ps
Delay cells at flop D pins             2,473              2,154
Delay cells at flop scan inputs        1,063              1,672
Cells at tile pins across their tile   165                40
Slew and capacitance violations        6 at sign-off      0 in the flow
=====================================  =================  =================

The hold delay moved from functional inputs to scan inputs, where the chains
cross from the early banks into registers clocked at the mean. Scan shifts
at 10 ns, so those cells cost no functional time.

Not checked
-----------

- The aim was tried at three values only, on one placement.
- The port-register offsets above are the flow's own reading of the mean.
  Sign-off's ``clocks`` check judges them in the whole run.
