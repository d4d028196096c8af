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

``DEPTH`` 3 comes nearest 330,000 but misses 8.8 flits a cycle, which the
specification's limits ask of the block as built. ``DEPTH`` 4 is the nearest
that meets it, with about 2% of margin. We set the RTL default to 4. The
specification's own throughput points are measured by CI on builds at
``DEPTH`` 3 (at least 6.4) and ``DEPTH`` 8 (at least 8.8).

The routed flow at ``DEPTH`` 4 (`flow_depth4 <flow_depth4.rst>`_) gave
41,527 cells a tile and 48,298 at the top, 380,514 for the block after
routing, and 366,709 at placement (8 x 40,213 + 45,005).

Risk: the margin at ``DEPTH`` 4 is small, so an RTL change that costs the
allocator a cycle anywhere would miss 8.8 and force ``DEPTH`` 5.
