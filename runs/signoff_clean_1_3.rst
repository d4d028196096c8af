make signoff on a clean clone of release 1.3
============================================

Release 1.3's ``make signoff`` ran on a clone of the main line with an empty
HOME, at the release bars for all three configurations (finding H1 and H2),
after two runs that did not get that far.

Runs before the one of record
-----------------------------

- A clean clone of cc3251e built both levels from the committed files and
  started ``make signoff SIGNOFF_FLAGS=--record`` with the release bars. The
  sign-off command refuses ``--record`` with ``--release``:

  .. code-block:: text

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  so all three runs stopped at once and the own checks ran alone. Every own
  check passed but the tile's drop map (``make ir-tile-map``), whose
  ``--only power,ir`` run of the request column failed on the tile's own drop:

  .. code-block:: text

     FAIL  ir           1 of 2 items passed, 687 s
             fail drop/VDD_XB: 0.30657 % (at most 0.3), 2.15 mV at clkbuf_0_clk (78.894, 9.99)

- In the same clone, ``--record`` runs of the record checks' inputs
  (``--only bench,placement,size,routing,slack,exceptions,constrained,sdc,power``)
  of both tile configurations and then of the top wrote ``runs/signoff.csv``.
  The top's run had no whole tile run to take the tiles' power from, so it
  recorded 32.19 mW, its own cells alone. The recorded file, the tile's drop
  and that power figure went into 6a05d93 with their pending rows, and the
  clone moved to 6a05d93, which changes no input of the layouts.

Run of record
-------------

``make signoff SIGNOFF_RELEASE_CONFIGS="xb_tile xb_tile_reply pathein_xbar"``
in the clone at 6a05d93, with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in the environment. Its layouts are those the clone
built from cc3251e, which 6a05d93 leaves unchanged, so make only checked
their stamps. Nothing was mended after the run; the pending rows it showed
to be missing or stale were changed in the commits after it.

====================  =====================  ======================  ===============================
Run                   Tile (request column)  Tile (reply column)     Top
====================  =====================  ======================  ===============================
Verdict               SIGNOFF FAIL           SIGNOFF FAIL            SIGNOFF FAIL
Checks passed         25                     25                      23
Failed                goals, ir              goals, ir               mutants, ir, clocks, levels,
                                                                     goals, record
Time                  11 min                 11 min                  20 min
====================  =====================  ======================  ===============================

.. code-block:: text

   FAIL  goals        11 of 12 items passed, 0 s
           fail power_mw: 17.627 (at most 16.47) [open: 17.63 mW against 16.47 ...
   FAIL  ir           1 of 2 items passed, 638 s
           fail drop/VDD_XB: 0.30657 % (at most 0.3), 2.15 mV at clkbuf_0_clk (78.894, 9.99) [open: ...
   FAIL  clocks       24 of 25 items passed, 1040 s
           fail pending/port_skew/*: nothing fails under the pending row pathein_xbar:clocks:port_skew/*: remove the row
   FAIL  mutants      1 of 2 items passed, 1155 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       20 of 22 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): own_power_mw
           fail power_mw: 173.21, recorded as 32.191 (within 0.644) [open: ...

Every item that the run's pending list named failed as listed, marked
``[open: ...]``, and would leave a run without the release bars OPEN. Three
failures were not listed:

- The reply column's drop, the same 0.30657% as the request column's: the
  row named only ``xb_tile``, and a row covers one configuration's name.
- The top's mutants, 83.3% against 85%. The RTL changes of the release moved
  the draw; the five survivors lie in tile and link logic (an arrival's queue
  match in the entry link, a priority bit and a blocking term of the
  allocator's picks, the tile's ``cfg_ack`` reset value, a link stage's empty
  flag). Control mutants reached 70%, the bar. The tile's own draw caught
  93.3% and 95%, with the read gate's ``|read_active`` term stuck at 0 among
  its survivors, which changes no output (finding P5).
- The top's port skew passed (34.5 ps against 41.7 ps), so its pending row
  had nothing left to cover. The aim of the ingress banks that failed it on
  an earlier layout (42.7 ps) is the one kept here.

The record's ``own_power_mw`` is new with the block's power goal, and the
``--record`` run ran no goals.

Figures
-------

=====================================  ================  ================
Figure                                 Tile              Top
=====================================  ================  ================
Setup, hold (SS, FF, every mode)       +4.4, +10.7 ps    +2.0, +6.3 ps
Clock latency, skew                    161.1, 30.6 ps    379.4, 66.3 ps
Port registers from the mean           21.5 ps           34.5 ps
Power, TT workload                     17.63 mW          173.21 mW (own
                                                         cells 32.19)
Drop VDD_XB (limit 0.3%, 2.1%)         0.307%            3.54% (VSS 2.58%)
Mutants, control mutants               93.3%, 95%        83.3%, 70%
Lines covered                          100%              99.6%
Placed, synthesized cells              40,467, 30,459    47,433, 27,534
=====================================  ================  ================

Own checks
----------

Every own check that ``make signoff`` runs passed: equivalence of both final
netlists with the RTL (and the broken copies refuted), the measurements and
flow gates (flat timing in every mode, insertion and skew, SLVT 16.4%), the
netlist simulations (scan shift, power-up and rail loss in four states,
clamps), the four-state bench runs, the clock-gating report, the drop with
the tiles' own current maps (VDD_XB 1.81%, VSS 0.40% against 2.1%), the
hand-off SDC, the enable proof, the reset watch (212 of 212), release 1.2's
bench figures in all 14 runs, the gate judgement (42 tile and 12 top gates)
and the idle power against its targets (the tile's 5.22 mW open as listed,
the top's own cells 4.95 mW against 5.72). The run took 66 min 38 s and
ended, with exit status 2:

.. code-block:: text

   pathein_xbar: NOT signed off: tile SIGNOFF FAIL (ir, goals), reply_tile SIGNOFF FAIL (ir, goals), top SIGNOFF FAIL (mutants, ir, clocks, levels, goals, record)

Not run: ``make release`` on this commit, and a run without the release bars,
which would read OPEN where every failed item is listed.
