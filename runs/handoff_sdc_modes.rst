Stand-alone hand-off SDC for each mode and corner
=================================================

The project's SDC takes the mean clock arrival at the port registers from a
Tcl procedure of the sign-off installation, so a chip team could not read it
without that command. ``make handoff-sdc`` writes one SDC for each level,
mode and corner with that arrival as a number, and compares it with the
project's SDC on the routed layout.

Method
------

For each level, mode and corner, a timing session reads the routed layout
with its SPEF and the project's SDC, writes the register that the procedure
picked for each clock with its late and early arrival, and writes a port
table: each input's arrival, each output's delay from the ideal clock edge,
and each port's worst setup and hold slack. ``scripts/handoff/handoff_sdc.py
write`` then writes the project's SDC out with the sourced project files in
place, the procedure dropped, the clocks propagated, and every delay written as
its budget plus (inputs) or minus (outputs) that arrival, late for maximum and
early for minimum delays. A second session times the layout under the
generated SDC, and ``handoff_sdc.py compare`` requires every delay and slack
of every port, and the design's worst and total negative slack, to agree
within 0.1 ps. An input that drives no cell or that case analysis holds
constant starts no timed path and gets no slack under either SDC.

Run
---

The layouts were rebuilt from the files of 532f510 (those of record, see
`signoff_1_1 <signoff_1_1.rst>`_), and the check ran with the scripts of
8225be3, one session after another at 2 threads, in 22 min 33 s.

.. code-block:: text

   PASS pathein_xbar_func_SS: 4991 ports, 19656 delays (largest difference 0.0003 ps) and 9668 slacks (largest difference 0.0005 ps)
   PASS pathein_xbar_fabric_off_FF: 4991 ports, 19656 delays (largest difference 0.0005 ps) and 9668 slacks (largest difference 0.0005 ps)
   PASS pathein_xbar_shift_SS: 4991 ports, 10446 delays (largest difference 0.0005 ps) and 459 slacks (largest difference 0.0010 ps)
   PASS xb_tile_func_SS: 1290 ports, 5152 delays (largest difference 0.0003 ps) and 2562 slacks (largest difference 0.0004 ps)
   PASS xb_tile_shift_FF: 1290 ports, 5152 delays (largest difference 0.0002 ps) and 1650 slacks (largest difference 0.0010 ps)
   PASS handoff_sdc: 0 of 15 modes and corners differ or cannot be read

All 15 pairs (top: func, fabric_off and shift; tile: func and shift; each at
SS, TT and FF) pass; the largest difference is 0.001 ps, from the rounding of
the written arrivals. The arrivals written for ``core_clk`` at the top are:

======  ====================  ===================
Corner  func and fabric_off   shift
======  ====================  ===================
SS      410.2 ps, 354.8 ps    424.3 ps, 371.1 ps
TT      323.2 ps, 280.8 ps    340.2 ps, 298.8 ps
FF      278.2 ps, 242.2 ps    297.2 ps, 261.2 ps
======  ====================  ===================

(late, early). In shift the procedure picks another register near the mean, since
the case analysis changes which registers are clocked.

A first run took each port's slack from the port pin. It passed at the top
and failed at the tile on nine inputs in every mode and corner
(``cfg_wdata[24]`` to ``[31]``, which drive no cell, and ``scan_en``, which
case analysis holds): the pin read no slack under the project's SDC and
-298.5 ps under the generated one. The check now gives such inputs no slack
under both. A timed-path search for each port gave the same result on the
small case but took over eight minutes a session on the top, and was dropped.

On the top with its chains ordered on the tree
----------------------------------------------

``make THREADS=2 release`` on 02db6bd rebuilt nothing of either layout (the
top of 5b1e49a, `scan_tree <scan_tree.rst>`_, and the tile of record),
generated and compared the 15 SDC, wrote the top's views and the release
folder, and passed in 11 min 20 s, with the views, chain and manifest checks:

.. code-block:: text

   PASS pathein_xbar_func_SS: 4991 ports, 19656 delays (largest difference 0.0003 ps) and 9668 slacks (largest difference 0.0005 ps)
   PASS pathein_xbar_fabric_off_FF: 4991 ports, 19656 delays (largest difference 0.0005 ps) and 9668 slacks (largest difference 0.0008 ps)
   PASS pathein_xbar_shift_SS: 4991 ports, 10418 delays (largest difference 0.0003 ps) and 451 slacks (largest difference 0.0019 ps)
   PASS handoff_sdc: 0 of 15 modes and corners differ or cannot be read
   PASS scan chains of pathein_xbar: 80 chains
   PASS views
   PASS manifest: 26 files match

The largest difference over all 15 pairs is 0.0019 ps. The top's shift mode
now has 10,418 delays and 451 slacks (10,446 and 459 before), since the
chain heads' buffers changed with the new order. The arrivals written for
``core_clk`` at the top (late, early):

======  ====================  ===================
Corner  func and fabric_off   shift
======  ====================  ===================
SS      420.8 ps, 365.7 ps    433.4 ps, 380.9 ps
TT      333.2 ps, 290.1 ps    344.5 ps, 302.7 ps
FF      286.6 ps, 250.6 ps    297.6 ps, 261.9 ps
======  ====================  ===================

Self-test
---------

``make release-selftest`` runs the chain on a small block with an uneven tree
(``tests/cases/handoff_sdc_case.v``): the generated SDC agrees with the
project's, and the comparison fails on an SDC whose delays count from the
ideal clock edge (``tests/cases/handoff_sdc_no_reference.sdc``) and on a
port table cut off before its end line.

Not checked
-----------

- The generated SDC were not read by the sign-off command.
- The release folder was not built in this run; ``make release`` copies the
  generated SDC and the report into it.
