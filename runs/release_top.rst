Release run of the top
======================

``signoff run signoff/pathein_xbar.toml --release`` ran on the top of
`signoff_top_ingress <signoff_top_ingress.rst>`_ (flow of ee7b7cf at
8 threads, RTL of 279ae1e) after its whole run. A release allows nothing
open, so the drop, which the whole run left open under its ``tool:`` row,
fails here. Every other bar passed, and the record check found the figures of
the whole run again. The run took 22 minutes.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 132 s
   FAIL  ir           1 of 3 items passed, 416 s
           fail drop/VDD_XB: 2.5066 % (at most 2.1), 17.5 mV at u_req_s1_1 (90.489, 87.808) [open: tool: ...]
           fail drop/VSS: 2.6707 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pathein_xbar (not signed off): 29 passed; failed: ir; not applicable: frozen,
   antenna, rebuilt, faults

The per-contact run of the same solver (`ir_tile_spread
<ir_tile_spread.rst>`_) reads VDD_XB 1.82% and VSS 1.14% on this layout.
