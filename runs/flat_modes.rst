Flat timing in every mode
=========================

We time the routed top and its eight routed tiles as one netlist, each tile's
extracted wires read at its own instance, in the three modes of the top's
constraints (func, fabric_off and shift) at the SS, FF and TT corners. Every
mode and corner is a session of its own, because delays mix when several
corners are loaded at once. Setup and hold are both checked in every session.
Clock insertion and skew of ``core_clk`` and ``apb_clk`` are taken in func and
shift, propagated and without derates, against the bounds of the existing
clock rules (650 ps and 120 ps).

The run was ``make THREADS=4 measure-flat-modes`` at cbef0a2 (the sessions'
scripts are those of 4303a21), on the top from the flow of ee7b7cf at 8
threads and the tile from the flow of 9f806cb at 4 threads. ``MEASURE_TOP`` and
``MEASURE_TILE`` named the same folders through their real path, so that make
could not start a rebuild of either level while the sessions ran. The nine
sessions took 3.0 minutes in all (18 to 23 s each, about 2.1 GB each), and
the target passed with no miss.

Setup and hold
--------------

Worst slack in ps, each from its own session. TNS is 0 in every cell.

==========  ==============  ==============  ==============
Mode        SS setup, hold  FF setup, hold  TT setup, hold
==========  ==============  ==============  ==============
func        +6.9, +21.8     +166.7, +8.4    +126.2, +13.8
fabric_off  +20.1, +23.2    +166.7, +9.5    +126.2, +15.7
shift       +54.3, +21.8    +166.7, +8.4    +126.2, +13.8
==========  ==============  ==============  ==============

No session has an unconstrained endpoint outside the tiles, an unannotated
driver, an SDC error or an SDC query that matches nothing.

- In func the worst setup path lies inside every tile, from an input buffer's
  head index to the allocator's age comparison (``u_req_s1_0/...head_index[3]``
  to ``u_allocator.g_output[1].u_compare.greater[1]``), as in
  `own_checks_ingress`_. The worst hold path is a cluster input into its edge
  register (``cl_req_flit[790]`` to ``g_edge[10].u_cl_req.flit_q[70]`` at FF).
- With the fabric off, the clamps pass 0 and the tile clocks are stopped by
  the mode's case analysis, so only the top is timed. Its worst setup path at
  SS runs from the age counter to the reply stamp register.
- In shift the period is 10 ns, so the worst setup at SS is the bound of 300
  ps on ``xb_power_good`` into its first synchronizer stage, which does not
  scale with the period. At FF and TT that bound is the worst setup path in
  every mode.

Clock insertion and skew
------------------------

Insertion (earliest, latest register) and skew in ps over all 46,474
``core_clk`` registers of the block and the 86 ``apb_clk`` registers.

=====  ======  =======================  ==============  ===================  ============
Mode   Corner  core_clk insertion       core_clk skew   apb_clk insertion    apb_clk skew
=====  ======  =======================  ==============  ===================  ============
func   SS      349.9 to 421.6           71.7            149.1 to 153.9       4.9
func   FF      234.8 to 299.2           64.4            96.9 to 102.8        5.9
func   TT      274.4 to 340.4           66.0            114.8 to 120.2       5.4
shift  SS      349.9 to 421.6           71.7            149.1 to 153.9       4.9
shift  FF      234.8 to 299.2           64.4            96.9 to 102.8        5.9
shift  TT      274.4 to 340.4           66.0            114.8 to 120.2       5.4
=====  ======  =======================  ==============  ===================  ============

Shift reads the same tree as func, because the timer propagates the clock
through the tile clock gates in both modes and shift only holds them on.

What was not checked
--------------------

- TT has no extraction of its own. Every corner reads the one SPEF of each
  level, extracted with the kit's only RC rules file, so TT (like SS and FF)
  differs from the others in its cells alone.
- In fabric_off the 72,296 endpoints inside the tiles have no clock. They are
  counted apart and not judged, because the tiles are powered off and clamped
  in that mode. Insertion and skew are not taken in fabric_off.
- The worst hold path in shift is the same functional input path as in func,
  because the timer still times the data pin of each scan flop with
  ``scan_en`` held high. The shift figure covers the scan paths too, but it
  does not show the worst chain-to-chain hold on its own.
- The flow's own flat reports (``flat_clock_SS.rpt`` and the others written
  with the final top) still time func only.

The self-test runs the small two-level netlist in two modes of its own. In
mode slow hold misses at SS and FF while setup passes, and in mode off both
clocks are held low, so setup, hold, insertion and skew have no figure and
come out as errors. Both failed as they must in the same run.

.. _own_checks_ingress: own_checks_ingress.rst
