Release runs of release 1.2
===========================

``signoff run signoff/NAME.toml --release`` ran on the ECO tile and on the top
with it, in the main tree, on the layouts of 7bc102d (release 1.1's layouts
with the claim ECO, the same DEF files as the clean clone of
`signoff_clean_1_2 <signoff_clean_1_2.rst>`_) and with that clone's record in
runs/signoff.csv. A release allows nothing open, so the drop, which the whole
run left open under its ``tool:`` row, fails at the top. The packet
throughput goals of 7bc102d were in both configurations.

Tile, ``xb_tile_claim``, ``-j 7``, 21 min 38 s:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xb_tile_claim: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Top, ``pathein_xbar_claim``, ``-j 11``, 31 min 39 s, which read the tile's
release run as the macro's report:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       27 of 27 items passed, 226 s
   FAIL  ir           1 of 3 items passed, 668 s
           fail drop/VDD_XB: 3.6774 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016) [open: tool: ...]
           fail drop/VSS: 2.6733 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL pathein_xbar_claim (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Every other bar passed at both levels, and the record check found every
figure of the clean clone's whole runs again. The own check that stands in
for the drop, with each ECO tile's own current at each contact, reads VDD_XB
1.85% and VSS 1.32%. The reply column's configuration had its whole run in
the clean clone and no release run of its own; it differs from the request
column's only in the tile's feed points.

Hand-off folder
---------------

``make release`` on 5979a6d (24 min 16 s, beside a CI run, with every layout
already built) rebuilt nothing, applied nothing new, and wrote
``build/release`` from the ECO's databases: the top's netlist, DEF, GDS with
eight copies of the ECO tile's layout, LEF and Liberty at SS, TT and FF, the
tile's netlist, both levels' SPEF, the UPF, the pin, bump and scan tables and a
stand-alone SDC for each level, mode and corner. Its checks passed:

.. code-block:: text

   PASS gds: pathein_xbar holds 8 copies of xb_tile with their layout
   PASS handoff_sdc: 0 of 15 modes and corners differ or cannot be read
   PASS scan chains of pathein_xbar: 80 chains
   PASS views
   PASS manifest: 26 files match
