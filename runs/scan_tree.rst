Top scan chains ordered on the clock tree
=========================================

The tree builds the top's ingress flit banks and valid registers ahead of the
mean clock arrival (`flow_ingress_clocks <flow_ingress_clocks.rst>`_).
Placement stitches each chain by location, before the tree exists, so the
chains crossed between those early registers and registers at the mean many
times, and a link between two neighbours often joined two leaves of the tree,
which may lie up to 80 ps apart. Hold repair filled both kinds of link with
delay cells. A first trial ordered the chains by clock group at placement
and was not adopted (`scan_order <scan_order.rst>`_).

Change
------

Placement still stitches the chains by location, which fixes each chain's
flops and length. Right after the tree is built, and before any repair after
it, ``top_scan::order_after_tree`` (flow/top/scan.tcl) takes each of the 16
chains of the top apart, with the buffers that only the chain used, and joins
the same flops again in a new order:

- first the flops clocked at the mean, then the early ingress registers;
- within each group, leaf by leaf of the tree (the cell that drives the clock
  pin), the leaves in order of their mean x, and each leaf's flops through
  columns of 2 um;
- the early group runs back from the east, where the mean group ends.

A link then joins two leaves only where the chain changes leaf. The one link
between the groups runs from a flop at the mean into an early register, which
gains the early aim in hold, so no chain leaves the early group and no
lock-up latch is needed. Scan shifts at 10 ns, so the setup that this link
spends is free. The chain head and tail keep their port buffers; repair after
the tree buffers the new links like any other net.

The tile is unchanged. Its chains have one clock group, and its layout and
whole sign-off stay those of `signoff_1_1 <signoff_1_1.rst>`_.

Counting
--------

``make measure-scan-links`` (scripts/measure/scan_links.tcl) traces every SI
pin of the top's final DEF back through buffers and delay cells to the flop or
port that drives it, sorts each link by the clock groups of its two ends, and
counts the cells on it. A cell is *scan-only* when everything it drives, through
further buffers, is an SI pin or a scan output. The check fails when any link
runs from an early register into a flop at the mean. Its self-test, in
``make measure-selftest``, runs it on a small layout with such a link
(tests/cases/scan_links_early_mean.def) and must see it fail.

Runs
----

Each layout was built with ``make THREADS=8 final-top`` from the placement of
record, which the change leaves as it is, with the tile of record.

- Before: the layout of record of release 1.1 (flow of ee7b7cf, bump map of
  202728d), as in `signoff_1_1 <signoff_1_1.rst>`_.
- Trial: chains ordered on the tree (0f913e9), every ingress register aimed
  35 ps early.
- Adopted: the same, with the 32 valid registers aimed 30 ps early (see
  below).

Scan links on the final layout:

=============================================  ==============  ==============  ==============
Figure                                         Before          Trial           Adopted
=============================================  ==============  ==============  ==============
Scan-only buffers and delay cells              3,313           1,122           1,195
of which delay cells                           3,151           924             941
Scan-only cells that drive an SI pin           1,737           648             741
of which delay cells                           1,628           510             547
Early-to-mean links, delay cells on them       390, 929        0, 0            0, 0
Mean-to-mean links, delay cells on them        7,720, 2,193    8,108, 883      8,108, 890
Early-to-early links, delay cells on them      1,945, 29       2,324, 26       2,324, 37
Mean-to-early links, delay cells on them       389, 4          12, 0           12, 0
Hold buffers after the tree                    3,212           2,332           2,396
=============================================  ==============  ==============  ==============

The flow's own worst setup and hold (ps, SS and FF) by stage:

=====================  ================  ================  ================
Stage                  Before            Trial             Adopted
=====================  ================  ================  ================
Clock tree             +3.6, +6.7        +8.0, +5.9        +10.8, +6.6
Global route           -116.3, +5.6      -62.0, +6.5       +6.3, +5.7
Routed, before ECO     -56.7, +6.4       -3.0, +5.6        -30.5, +6.3
Final                  +14.2, +8.6       +8.8, +10.1       +10.0, +10.0
=====================  ================  ================  ================

Valid registers
---------------

The trial's whole sign-off run (``--record -j 12``, 26 min 14 s) passed every
check but two: the drop, open under its ``tool:`` row as before, and the
clock check, on one port register:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 1324 s
           fail port_skew/func/SS/core_clk: 0.041929 ns (at most 0.041665), g_edge[13].u_cl_req.valid_q$_DFF_P_/CLK at 0.3484, mean 0.3903; 1 of 4741 port registers over

The tree itself is the same in the trial as before, since the chains change
only after it; the register moved with the routing after it (39.0 ps before).
We read the clock arrival of every register at SS on both final databases:
the 32 valid registers, one to each edge and direction and each on a leaf of
its own, spread over 35 ps and came out up to 7 ps ahead of the flit banks,
while the flit banks kept within a few ps of their aim. The same two valid
registers (``g_edge[13]`` and ``g_edge[15]`` of ``u_cl_req``) were the
earliest in both. The valid registers are therefore aimed 5 ps later, at
-30 ps (``aim_ingress_clocks`` in flow/top/load_corners.tcl), and the flit
banks stay at -35 ps. On the adopted layout the earliest valid register lies
30.9 ps and the earliest flit bank register 32.7 ps ahead of the mean of all
registers at SS, by the same reading.

Sign-off of the adopted layout
------------------------------

The whole run ``signoff run signoff/pathein_xbar.toml --record -j 12`` on
the adopted layout (flow of 5b1e49a at 8 threads, tile of record) took 26 min
4 s and ended open on the drop alone, under its ``tool:`` row:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
   PASS  slack        51 of 51 items passed, 150 s
   PASS  gatesim      22 of 22 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 510 s
   OPEN  ir           1 of 3 items passed, 683 s
           drop/VDD     1.467 % (at most 2.1), 10.3 mV at clkbuf_leaf_8_core_clk (167.724, 59.67)
           drop/VDD_XB  3.6773 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016)
           drop/VSS     2.6733 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832)
   PASS  clocks       24 of 24 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1558 s
   SIGNOFF OPEN pathein_xbar (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==============================================  ==================  ==================
Sign-off figure                                 Before              Adopted
==============================================  ==================  ==================
Setup, SS, every mode                           +14.1 ps            +17.4 ps
Hold, FF, every mode                            +5.4 ps             +7.4 ps
Port registers from the mean arrival, SS        39.0 ps             35.5 ps
core_clk mean arrival at port registers, SS     not recorded        398.0 ps
core_clk skew                                   77.3 ps             67.8 ps
Power, TT, workload                             178.8 mW            179.2 mW
Placed cells, top                               49,451              47,283
Cell area, top                                  6,929.0 um2         6,828.8 um2
Wire length, top                                706,197 um          702,639 um
Drop VDD, VDD_XB, VSS                           1.38, 3.68, 2.67%   1.47, 3.68, 2.67%
Mutants, control                                86.7%, 80%          86.7%, 80%
==============================================  ==================  ==================

The worst setup path now runs from a link stage's credit register into a
tile (``g_link[8].u_req.u_source_stage.credit_q`` to
``u_req_s1_1/out_credit[0]``), and the worst hold path at FF, in every mode,
from a link stage's flit register into an edge register's SI pin. The run
wrote these figures to ``runs/signoff.csv``. The trial's run, which failed
on the clock check, wrote nothing that was kept.

Shift-mode hold at FF, sign-off's figure: +5.4 ps before
(`scan_order <scan_order.rst>`_, ``--only timing``), +6.7 ps in the trial and
+7.4 ps in the adopted layout. The timer times each scan flop's data and SI
pins in every mode, so the shift figure is the worst of both. In the trial
the worst path was a functional one, into an edge register's data pin; in the
adopted layout it is a scan link between two flops at the mean, at the same
+7.4 ps in every mode. The record of the layout before names no path.

Own checks
----------

``make THREADS=4 -k equiv-ci measure-ci netsim-ci`` on the adopted layout and
the tile of record, with the files of 5b1e49a, took 6 min 2 s. Every check
passed, and every self-test failed on its bad input, except that the
scan-link judge in ``measure-ci`` stopped on a command line split in two
(fixed in the next commit); ``make measure-ci`` then passed in 11 s on the
same summaries.

==========================================  ===========================================
Check                                       Figure
==========================================  ===========================================
Flat setup SS, hold FF, func                +6.9 ps (inside every tile), +10.1 ps
Flat setup SS, hold FF, fabric_off          +11.5 ps, +9.1 ps
Flat setup SS, hold FF, shift               +125.6 ps, +10.1 ps
Flat core_clk insertion, skew, SS           367.5 to 431.8 ps, 64.3 ps (650, 120)
Flat core_clk insertion, skew, TT           289.7 to 345.6 ps, 55.9 ps
Flat core_clk insertion, skew, FF           248.0 to 300.1 ps, 52.1 ps
SLVT share of the block's cells             18.7% (at most 32%)
Placed cells, block                         370,491 (top 47,283, tile 40,401)
Top setup SS, hold FF (flow's own)          +10.0 ps, +9.1 ps
Router violations, tile and top             0, 0
Equivalence, tile and top final netlists    proved (scan held off)
Scan shift, tile and top                    8 tile chains; 80 top ports, chains of 80 to 692 flops
Power benches, reset and clamp checks       pass on the final top
Scan links, early-to-mean links             0
==========================================  ===========================================

Flat timing in shift and func reads the same tree, so insertion and skew are
the same in both modes.

Other checks
------------

- ``make netsim-shift-top`` shifts every one of the 80 chains of the final
  netlist (the 64 tile chains through the tiles and the 16 of the top). It
  passed on the trial layout and, in the own checks above, on the adopted
  one.
- Equivalence of the final netlist with the RTL (scan held off) passed in
  both whole runs and in the own checks.
- ``make check-floorplan-top`` reads the placed DEF, which the change leaves
  as it is.

Not checked
-----------

- The order of leaves follows their mean x alone. It does not pick, at each
  change of leaf, the direction that hold prefers.
- The valid registers' aim was set once from two layouts; no other aim was
  tried.
- The trial layout's other figures were not read beyond its whole run.

The picture ``runs/pathein_xbar_final.png`` is the one that ``make
data-flow-picture`` draws (flow/top/data_flow_picture.py) from the adopted
layout's final DEF.

Drop retried
------------

The drop's ``tool:`` row was tried again on the top of record with the
installed sign-off command, version 1.6d, in a run of its own (``signoff run
signoff/pathein_xbar.toml --only power,ir -j 4 --out
build/signoff_ir_retry3``, 5 min 5 s, on the build of 1aa64ea):

.. code-block:: text

   fail drop/VDD_XB: 3.6773 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016)
   fail drop/VSS: 2.6733 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832)
   figures: power_mw=179.24
   SIGNOFF PARTIAL pathein_xbar (not signed off): 1 passed; open: ir; not run: lock, design, ...

The figures are those of the whole run above, to the last digit, so the row
stays open under ``tool:``.
