make signoff from a clean clone for release 1.1
===============================================

A clean clone of b768c97 ran ``make signoff`` with an empty HOME, as a new
user would: both levels from the committed files to GDS, the whole sign-off
of the tile and then of the top, and the own checks (``equiv-ci``,
``measure-ci``, ``netsim-ci``, ``clock-gating``). It took 3,658 s (61
minutes) and exited non-zero. Its last line:

.. code-block:: text

   pathein_xbar: NOT signed off: top SIGNOFF OPEN (ir)

Verdicts
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 835 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  ir           1 of 3 items passed, 466 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN pathein_xbar (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The record check found every recorded figure of both levels again (19 at the
tile, 20 at the top), so the clone built the layouts of record. The drop is
the one open item, as in `signoff_1_1 <signoff_1_1.rst>`_ (VDD_XB 3.68%, VSS
2.67% from the solver's strip middles). The lock check had nothing to compare
in the clone, which has no copy of the specification's lock beside it; it
passed in the working tree's runs.

Every own check passed: equivalence of both final netlists with their RTL
(and each check's broken copy refuted), the measurements (flat setup and hold
in func, fabric_off and shift at SS, TT and FF, worst +6.9 ps setup in func at
SS and +8.4 ps hold at FF; ``core_clk`` insertion and skew 421.6 and 71.7 ps
at SS, 340.4 and 66.0 ps at TT, 299.2 and 64.4 ps at FF; SLVT 18.4%), the
netlist simulations (scan shift at both levels, power sequence, rail loss,
resets and the clamp checks, each with its self-tests), and the clock-gating
report.

Not run
-------

- The release bars (``--release``) are in `release_1_1 <release_1_1.rst>`_.
- The clone's commit is that of the layouts' and checks' scripts of the
  release; later commits changed the hand-off SDC check and documents only.

On the top with its chains ordered on the tree
----------------------------------------------

A clean clone of 6bbae2d (the top of `scan_tree <scan_tree.rst>`_, the
tile of record) ran ``make signoff`` in the same way, with an empty HOME. It
took 3,348 s (56 minutes) and exited non-zero with the same last line:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  ir           1 of 3 items passed, 432 s
   PASS  clocks       24 of 24 items passed, 1360 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN pathein_xbar (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   pathein_xbar: NOT signed off: top SIGNOFF OPEN (ir)

The record check found every recorded figure of both levels again, so the
clone rebuilt the layouts of record, the new top included. Every own check
passed, the scan-link check among them (941 scan-only delay cells, no
early-to-mean link), and each self-test failed on its bad input.
