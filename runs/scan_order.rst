Top scan chains ordered by clock group
======================================

The tree builds the top's ingress flit banks and valid registers 35 ps ahead of
the mean clock arrival (`flow_ingress_clocks <flow_ingress_clocks.rst>`_). The
top's scan chains are stitched by location in horizontal slices, so each chain
crosses between those early banks and registers clocked at the mean many
times. A shift from an early flop into a flop at the mean loses the 35 ps in
hold, and hold repair fills those scan inputs with delay cells.

Trial
-----

We tried chains that leave the early banks once. Each of the 15 core-clock
chains keeps its slice and length (692 flops, and the APB chain of 80), takes
its early-bank flops first and then its flops at the mean, each group in
location order, and runs the second group from the end nearer the last early
flop. That leaves one crossing from early to mean per chain. The place log
counted 2,336 early scan flops, the same as the tree's count of ingress
registers built early. No lock-up latch was added, because sign-off's
structure check refuses latches that its configuration does not list.

The top was built to GDS from that change in a scratch clone with the tile and
floorplan of record (``make THREADS=8 final-top``, 520 s). Both the tile's
abstract and the top's floorplan came out identical to those of record. The
cells below were counted in each ``final.v`` by tracing the scan inputs
backwards through buffers and delay cells. The tracing script stayed in the
scratch folder, so only the difference between the columns is meaningful.

=======================================================  ===================  ==================
Top, flow of ee7b7cf at 8 threads                        Chains by location   Chains by clock group
=======================================================  ===================  ==================
Buffers and delay cells that drive only scan paths       3,313                3,777
of which drive an SI pin directly                        1,737                1,838
Early-to-mean SI links, delay cells on them              380, 909             10, 37
Mean-to-mean SI links, delay cells on them               6,834, 2,111         7,052, 3,161
First path of the final setup report, SS                 +54.3 ps             +81.8 ps
First path of the final hold report, FF                  +14.9 ps             +20.8 ps
=======================================================  ===================  ==================

The delay cells on the early-to-mean crossings fell from 909 to 37, but those
between flops at the mean rose by about 1,050, and the total rose by 464. The
chains are stitched before legalization, repair and the tree, so the new order
also moved cells and changed the tree, and skew between flops at the mean
(the tree may spend 80 ps) now costs more hold repair than the early banks
saved. The change was not adopted, and the layout of record keeps its chains.

Sign-off's timing group on the layout of record (``--only timing``, 2,008 s)
gives the worst shift-mode hold at FF as +5.4 ps, which is the top's worst
hold in any mode, with shift at SS +23.7 ps and at TT +15.2 ps.

Not checked
-----------

- Shift-mode hold at FF, equivalence, the netlist scan shift and the placed
  cell count were not run on the trial layout.
- The report entries above are the first path of each report, not a check
  that it is the worst.
- Stitching after detailed placement, so that the order does not move cells,
  was not tried.
