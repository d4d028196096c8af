Starved header in the bench
===========================

The allocator pipeline model, at the claim timing of *Pathein-XBAR
interface*, finds a header starved without bound (``make model``,
`models <models.rst>`_): while the input of the oldest header for an output
is inside a packet to another output, that header is not a claim candidate,
so a younger header claims the output, and the two alternate. This run reproduces that case on the RTL of record
(279ae1e, ``DEPTH`` 3) with the testbench of 450e2d8.

Run
---

``+test=starve`` drives inputs 0 and 1 of ``u_req_s1_0`` (clusters 0 and 2).
Cluster 2 streams single flits to slice 0, which takes one flit every 5
cycles, and cluster 0 sends a 2-flit packet to slice 1 every 5 cycles, with
one single flit to slice 0 among them. The run repeats at each of the 5 phases
of the credit return and judges the waiting time of that single flit against
the bound of 538 cycles (512 plus two periods and 16 cycles of pipeline).
The period is 5, not the model's 2, because cluster 0 keeps only two credits
beside the waiting header and output 1 of the tile gets each credit back five
cycles after its grant.

``make bench-misses`` (Verilator build of the bench, run 0.4 s):

.. code-block:: text

   starve: phase 0, the header from cluster 0 reached slice 0 after 21 cycles
   starve: phase 1, the header from cluster 0 reached slice 0 after 25 cycles
   BENCH FAIL cycle 1036: header starved: cluster 0 (u_req_s1_0 input 0) waited 542 cycles for slice 0 (output 0) at phase 2, bound 538
   starve: phase 2, the header from cluster 0 reached slice 0 after 551 cycles
   starve: phase 3, the header from cluster 0 reached slice 0 after 23 cycles
   starve: phase 4, the header from cluster 0 reached slice 0 after 22 cycles
   MISS starve fails as listed

At phase 2 the header reaches slice 0 only after the stream from cluster 2
stops, so the wait has no bound while that stream lasts.

Listed miss and its self-test
-----------------------------

The run is not in the bench's run list. ``make bench-misses`` passes only while
the run fails with the listed message and with no other failure, and fails
once it passes, so that a fix is seen. ``make bench-starve-selftest`` builds a
copy of the RTL in which an input inside a packet stays a claim candidate
(``tests/cases/bench_claim_locked.sed``), runs the starve test on it (every
phase passes, 21 to 25 cycles) and sees the miss check fail with "the run
passes". CI runs both in its checks branch.

The RTL is not changed: the fix is an allocator change after the freeze, and
it would need the throughput, mutant, coverage and layout runs again.

Not checked
-----------

- The reply network and the second stage were not driven into the case.
- The copy in the self-test was not timed, synthesized or run through the
  other bench tests.
