DEPTH choice
============

The tile at ``DEPTH`` 8 synthesized at 42,656 cells and placed at 49,807,
which put the block near 454,000 placed cells against the planned 330,000.
We synthesized the tile at other depths from a copy of the RTL with the
default edited, and ran the testbench's workload run on builds at each depth
(seed 1 unless stated).

.. list-table::
   :header-rows: 1

   * - DEPTH
     - Tile cells, synthesized
     - Block, placed (estimate)
     - Workload, request / reply flits a cycle
     - Cycle model
   * - 3
     - 30,373
     - 340,000
     - 7.17 / 7.13
     - 7.11 / 7.14
   * - 4
     - 34,595
     - 379,000
     - 9.02 / 9.10 (seeds 2 and 3: 9.04 / 9.01, 8.98 / 9.06)
     - 9.02 / 9.01
   * - 5
     - 36,144
     - 394,000
     - 9.76 / 9.68
     - 9.70 / 9.71
   * - 6
     - 39,377
     - 424,000
     - not run
     - 9.92 / 9.99
   * - 8
     - 42,656
     - 454,000
     - 10.07 / 10.06
     - 10.15 / 10.07

The placed estimate takes the tile's placed-to-synthesized ratio at
``DEPTH`` 8 (1.168) and 56,000 cells for the top.

``DEPTH`` 3 comes nearest 330,000. The specification asks 40% of peak there,
6.4 flits a cycle in each network, and 55% (8.8) at ``DEPTH`` 8. An earlier
reading held the block as built to 8.8 at any depth, which set ``DEPTH`` 4;
that misread the specification, and the sizing rule now gives ``DEPTH`` 3, the
RTL default since commit 279ae1e. Sign-off's bench holds the built design to
6.4, and CI holds a ``DEPTH`` 8 build to 8.8.

The RTL of 279ae1e at ``DEPTH`` 3 synthesized at 30,455 tile cells and 27,617
top cells of its own (eight tiles as boxes), 271,257 for the block. Its
workload run gave 7.17 request and 7.13 reply flits a cycle.

The routed flow at ``DEPTH`` 4 (`flow_depth4 <flow_depth4.rst>`_) gave
41,527 cells a tile and 48,298 at the top, 380,514 for the block after
routing, and 366,709 at placement (8 x 40,213 + 45,005). The placed figures at
``DEPTH`` 3 are in `signoff_top_depth3 <signoff_top_depth3.rst>`_.
