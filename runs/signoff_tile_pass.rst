Whole sign-off of the tile, passed
==================================

The second whole ``signoff run`` of ``xb_tile``, with ``--record``, in both
modes and at every corner, on the tile that the flow of 59785a6 builds from
the RTL of 7241663 at 4 threads. A rebuild of the tile with that flow gave
the same final DEF, netlist and slow view (equal md5). It took 26 minutes on 4 threads, and its verdict
was ``SIGNOFF PASS``.

.. code-block:: text

   PASS  structure    7 of 7 items passed; unread inputs that are listed: 8
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.014129 hold_slack_ns=0.013243 ...
   SIGNOFF PASS xb_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

=====================================  ==================  ==================
Figure                                 First run           This run
=====================================  ==================  ==================
Setup slack, func, SS                  -36.1 ps            +14.1 ps
Hold slack, func, FF                   -2.6 ps             +13.2 ps
Die                                    171.3 x 54 um       171.0 x 54.5 um
Cell area, utilization                 6,083.6 um2         6,097.3 um2, 69.3%
Placed cells                           not recorded        45,944
Clock latency (mean, SS), skew         178 ps, 51 ps       171 ps, 25 ps
Port skew (at most 41.7 ps)            39.8 ps             13.2 ps
Static drop, VDD_XB (at most 0.3%)     0.287%              0.234%
Power, TT, workload                    22.09 mW            21.47 mW
Mutants caught, all and control        27 of 30, 19 of 20  29 of 30, 19 of 20
Lines and branches covered             100%, 100%          100%, 100%
=====================================  ==================  ==================

The setup misses of the first run were closed in the flow, not in the RTL:

- The port budgets count from the register nearest the mean clock arrival,
  and the constraints were read before any wire estimate, so that register
  was picked on bare wires. They are now read again after estimation and
  after extraction, and each corner reads its own parasitics.
- The estimates use the extraction rules. Before, global route read -146 ps
  where extraction gave -41 ps, and repair spent cells on misses that were
  not real.
- An ECO stage on the routed database buffers every input port that drove
  logic (the two ``port_buffers`` misses), and repairs with 5 ps of setup and
  15 ps of hold margin.
- The floorplan starts at 61.5% instead of 62%, which gives 171.0 x 54.5 um.

The mutant score rose with two new bench checks (ties between fresh heads,
and claims at the end of a hold).

Not judged: ``levels``, ``goals`` and ``faults`` (nothing listed), ``antenna``
(the kit has no antenna rules), ``macros`` (none) and ``record`` (first
recording). The deck ran on 36 of the die's 108 windows.
