Release 1.4 sign-off
====================

Release 1.4's ``make signoff`` ran on a clone of the main line at 25beee4
with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the
environment, at the release bars for all three configurations:

.. code-block:: text

   make signoff SIGNOFF_RELEASE_CONFIGS="xb_tile xb_tile_reply pathein_xbar"

A clone of d55d818 had built both levels from scratch into the build folder
that this clone used, and at 4a34158 the clone built the routed repair of
both levels again (the second-stage tile clocks; the tile's came out the
same), so make only checked their stamps. The layouts are the same files, DEF
for DEF and GDS for GDS, as those that the whole ``--record`` runs of
*Repairs of release 1.4* read. 25beee4 and the commits after it change no
input of the layouts.

Runs
----

====================  =====================  ======================  ===============================
Run                   Tile (request column)  Tile (reply column)     Top
====================  =====================  ======================  ===============================
Verdict               SIGNOFF FAIL           SIGNOFF FAIL            SIGNOFF FAIL
Checks passed         26                     26                      26
Failed                goals (power), ir      goals (power), ir       mutants (80%), ir (``tool:``),
                      (VSS 0.332%)           (VSS 0.317%)            levels, goals (power, packets
                                                                     throughput)
====================  =====================  ======================  ===============================

Every failed item is on the pending list, so a run without the release bars
reads OPEN on all of them. Lock and record passed at every level.

.. code-block:: text

   SIGNOFF FAIL xb_tile (not signed off): 26 passed; failed: ir, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL xb_tile_reply (not signed off): 26 passed; failed: ir, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pathein_xbar (not signed off): 26 passed; failed: mutants, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The own checks ran after the three runs (``make -k signoff-own-checks``).

=========================================  ======================================================
Check                                      Result
=========================================  ======================================================
Equivalence, tile and top final netlists   proved, and refuted on broken copies
Flat timing, clocks, SLVT, layout gates    PASS (``make measure-ci``)
Scan shift, reset, clamps (netlists)       PASS
Power-up and loss, RTL and top netlist     FAIL, then PASS at 87beeb7 (below)
Four-state bench runs, all 14              PASS
Clock gating report                        PASS, every ungated bank has a reason
Drop with the tiles' current maps          PASS, VDD_XB 1.74%, VSS 1.19% (at most 2.1%)
Hand-off SDC                               PASS, 0 of 15 modes and corners differ
Gate enable proof                          PASS, all four units (tile 16,141 signals)
Gate enables in reset                      PASS, 211 gates in each of four runs
Bench figures                              PASS, 14 runs give release 1.2's figures
Core reset runs                            PASS, apb_reset and egress_reset
Starved header runs                        PASS, block at DEPTH 8, 10 and 3, tile at 3 to 10
Gate paths on the final layouts            PASS, 42 tile and 12 top gates
Idle power                                 tile 5.293 mW, OPEN as listed (at most 3.351);
                                           top 4.469 mW (at most 5.718)
=========================================  ======================================================

The power-up and loss simulations failed on the bridge's response
registers, which no longer have a reset and stay unknown until the first
access:

.. code-block:: text

   FAIL 26688 cycle 32: unknown at u_cfg_bridge.response_rdata_q[0]

They load only where the acknowledge rises, and the APB slave reads them
only on that acknowledge, so the watch list now counts them apart as data
(87beeb7), and the outputs are still checked. ``make -k netsim-ci`` in the
same clone at 87beeb7 then passed all four runs and every self-test. The
run's last line reads NOT signed off, for the failures of the three runs and
for the own checks. The whole run took 7,432 s (2 h 4 min), with the top's drop
report redone at its start because the record had changed.

.. code-block:: text

   pathein_xbar: NOT signed off: tile SIGNOFF FAIL (ir, goals), reply_tile SIGNOFF FAIL (ir, goals), top SIGNOFF FAIL (mutants, ir, levels, goals), own checks failed

Figures
-------

============================================  ==========================
Figure                                        Value
============================================  ==========================
Tile setup, hold (sign-off, every mode)       +15.3, +10.7 ps
Top setup, hold (sign-off, every mode)        +5.5, +9.4 ps
Top port skew, SS                             35.8 ps (at most 41.7)
Flat setup SS, hold FF, every mode            +8.3, +8.8 ps
Flat core_clk insertion, skew, SS             402.2 to 477.2 ps, 74.9 ps
Flat core_clk insertion, skew, TT             315.4 to 371.6 ps, 56.3 ps
Flat core_clk insertion, skew, FF             268.4 to 316.8 ps, 48.4 ps
SLVT share, block (cells)                     17.4%
Placed cells, tile, top, block                40,254, 46,332, 368,364
Tile power, TT workload                       17.874 mW
Block power, top's own cells                  172.75 mW, 29.76 mW
Tile drop, VDD_XB, VSS (request column)       0.294%, 0.332%
Top drop, VDD, VDD_XB, VSS (sign-off)         1.34%, 3.59%, 2.60%
Flops behind a gate, tile, top, block         56.8%, 94.9%, 65.3%
Mutants caught, tile, top                     93.3%, 80%
Scan chain length, tile, top                  563 to 564, 80 to 692 flops
============================================  ==========================

The chain lengths are those that the scan shift check traced on the final
netlists:

.. code-block:: text

   chains: 8 traced, 4511 flops, lengths 563 to 564
   chains: 80 traced, 46548 flops, lengths 80 to 692
