Whole sign-off of both levels for release 1.1
=============================================

Both levels were rebuilt from the committed files into an empty build folder
(``make THREADS=4 final-tile views-tile``, then ``make THREADS=8
final-top``, 6 min 21 s for the top), and the whole sign-off was run with
``--record`` on them, the tile first. The files were those of 532f510: the RTL
of 279ae1e (``DEPTH`` 3), the tile from the flow of 9f806cb at 4 threads, the
top from the flow of ee7b7cf at 8 threads with the bump map of 202728d, whose
floorplan DEF equals that of record, and the testbench of 450e2d8.

Both runs wrote the same figures to ``runs/signoff.csv`` as the runs of
record (the file did not change), so both layouts are those of record.

Tile
----

``signoff run signoff/xb_tile.toml --record -j 10``, 14 min 2 s:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 155 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  ir           2 of 2 items passed, 838 s
   SIGNOFF PASS xb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Power 18.295 mW, setup +0.98 ps, hold +11.4 ps, die 7,883.4 um2, 40,401
placed cells, drop VDD_XB 0.212% and VSS 0.227%, mutants 93.3% (control
95%), lines and branches 100%.

Top
---

``signoff run signoff/pathein_xbar.toml --record -j 12``, 27 min 20 s:

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 487 s
           drop/VDD     1.3846 % (at most 2.1), 9.69 mV at clkbuf_leaf_5_core_clk (181.386, 173.07)
           drop/VDD_XB  3.6773 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016)
           drop/VSS     2.6707 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832)
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  mutants      2 of 2 items passed, 1635 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN pathein_xbar (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.1 ps (func at SS), hold +5.4 ps (every mode at FF), power 178.8 mW,
die 81,591.5 um2, 49,451 placed cells, core_clk insertion 388.6 ps at SS,
skew 77.3 ps, port registers within 39.0 ps of the mean arrival, mutants
86.7% (control 80%), lines 99.6%, branches 99.2%.

The drop is the only open item, under its ``tool:`` row in
``signoff/pending``. Against the run of ee7b7cf on the old bump map, VDD fell
from 1.41% to 1.38%, VDD_XB rose from 2.51% to 3.68% and VSS stayed at 2.67%.
The solver feeds all of each tile's current at the middles of its strips, and
the new map takes VDD_XB bumps from the tiles' middles toward the place where
a tile draws most of its current. With each tile's own current at each
contact the top reads VDD_XB 1.85% and VSS 1.29% (`grid_bumps
<grid_bumps.rst>`_).

Drop at 1.25 times the power
----------------------------

By arithmetic, against 3%: VDD 1.25 x 1.38% = 1.73% (the top alone);
VDD_XB 1.25 x (1.85% + 0.212%) = 2.58%; VSS 1.25 x (1.29% + 0.227%) = 1.90%.
With sign-off's figures in place of the current map, VDD_XB would read
1.25 x (3.68% + 0.212%) = 4.86% and VSS 3.62%.

Not run
-------

- The antenna check is not applicable (the kit has no antenna rules), and no
  [[fault]] is listed.
- The own checks on these layouts ran in the clean-clone ``make signoff`` of
  release 1.1, not in this working tree.
