Release runs of both levels for release 1.1
===========================================

``signoff run signoff/NAME.toml --release -j 12`` ran on each level after its
whole run (`signoff_1_1 <signoff_1_1.rst>`_), on the same layouts: the tile
from the flow of 9f806cb at 4 threads, the top from the flow of ee7b7cf at 8
threads with the bump map of 202728d, the RTL of 279ae1e, and the files of
4a47e98. A release allows nothing open, so the drop, which the whole run
left open under its ``tool:`` row, fails at the top.

Tile, 13 min 28 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 746 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, about 28 minutes:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 435 s
           fail drop/VDD_XB: 3.6773 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016) [open: tool: ...]
           fail drop/VSS: 2.6707 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]
   PASS  sdc          30 of 30 items passed, 1528 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pathein_xbar (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every other bar passed at both levels, and the record check found every
figure of the whole runs again. The own check that stands in for the drop,
with each tile's own current at each contact, reads VDD_XB 1.85% and VSS
1.29% on this layout (`grid_bumps <grid_bumps.rst>`_).

Top with its chains ordered on the tree
---------------------------------------

The top's layout changed after these runs (`scan_tree <scan_tree.rst>`_), so
its release run was repeated on the top of 5b1e49a, after that layout's
whole run with ``--record``, with the files of 4cd299e and that run's record in
runs/signoff.csv (committed in 02db6bd), in 28 min 4 s:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 811 s
           fail drop/VDD_XB: 3.6773 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016) [open: tool: ...]
           fail drop/VSS: 2.6733 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]
   PASS  clocks       24 of 24 items passed, 1440 s
   PASS  mutants      2 of 2 items passed, 1676 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pathein_xbar (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every other bar passed, and the record check found every figure of the
whole run again. On this layout the stand-in reads VDD_XB 1.85% and VSS
1.32% (`grid_bumps <grid_bumps.rst>`_). The tile's release run was not
repeated, since the tile did not change.
