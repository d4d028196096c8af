Protocol models with the tile's claim timing
============================================

The two Murphi models were run with rumur 2025.02.02 (Debian package rumur
2025.02.02-1), at 4 threads, with the model sources of dfddcf5 and the checker
of 1122da4 for the switched-off runs (`make model-faults`). The RTL is that of 279ae1e. Run times are
wall-clock times of the model binary alone.

What the models cover
---------------------

- The link protocol model follows two clusters, one request tile and one slice
  through power-up, traffic, the drain, OFF, a rail loss, a core reset and a
  link reset. It checks credit conservation at every hop, packet framing at
  the tile and at the slice, the board's rail removal, and that the drain
  ends, traffic resumes and every request is answered.
- The allocator pipeline model follows one tile's allocator at three sizes
  (packets, three inputs, deep) with buffers, credits, held outputs, the
  output claim, waited time and least-recently-granted order. It checks
  framing on each output, credits, that a held output grants nobody else,
  that the tile never holds flits while granting nothing with every credit
  home, and that no waiting header is passed more than 3 times.

The claim timing
----------------

The model used to decide a claim on the queues, holds and claims left after
the cycle's grants. The tile decides it on the state at the start of the
cycle (Interface, section Output claim). The oldest stored header among the
inputs that are between packets, on an output that is neither held nor
claimed, claims the output when it lacks the credits for its packet,
counting a credit returned in that cycle. The claim binds from the next
cycle. Arrivals of the cycle take no part, and a claim can be set in the cycle
in which another packet starts on the output. The model now does the same.
The claim is written after the cycle's grants, so the eligibility and the
starvation count of the claim cycle still see the old state. A new assertion
checks that a claiming header is never granted in its claim cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Fixes
     - States
     - Rules fired
     - Time (s)
     - Result
   * - link protocol
     - all on
     - 6,439,380
     - 44,932,995
     - 122
     - no error
   * - allocator, packets, old claim timing
     - all on
     - 72,401
     - 2,320,360
     - 18
     - no error
   * - allocator, packets
     - all on
     - 57,168 (stopped)
     - 1,353,469
     - 10
     - **header starved**
   * - allocator, three inputs
     - all on
     - 88,813
     - 3,789,123
     - 39
     - no error
   * - allocator, deep
     - all on
     - 11,198
     - 182,272
     - 1
     - no error
   * - link protocol
     - SEPARATE_READY off (C1)
     - 224,069
     - 1,068,639
     - 1
     - found, deadlock
   * - link protocol
     - DRAIN_WAITS_FOR_PACKETS off (R6)
     - 5,159
     - 16,579
     - 0
     - found, flits lost at a link reset after a drain
   * - link protocol
     - OFF_HOLDS_UNTIL_RAIL_LOW off (C4)
     - 35,461
     - 138,422
     - 0
     - found, rail removed after xb_off_ready while the fabric was powered
   * - link protocol
     - ABORT_ON_LINK_RESET off (C3)
     - 1,714
     - 4,957
     - 0
     - found, unexpected data flit at a tile input
   * - allocator, packets
     - OUTPUT_CLAIM off (R5)
     - 9,438
     - 87,858
     - 1
     - found, header starved
   * - allocator, three inputs
     - LRG_TIES off (C2)
     - 65,538
     - 1,352,173
     - 13
     - found, header starved
   * - allocator, deep
     - OPEN_PACKET_HOLDS_INPUT off (C6)
     - 9,327
     - 117,164
     - 1
     - found, tile holds flits and grants nothing
   * - allocator
     - STICKY_SATURATION off (C2)
     - not run
     - not run
     - not run
     - no size finds it

The new counterexample
----------------------

With every fix on, the packets size finds a header that starves. Input 0
holds a one-flit header for output 0 that is the oldest head. Input 0 also
keeps sending 2-flit packets to output 0's neighbour, output 1, and input 1
keeps sending one-flit packets to output 0, whose credits come back one in
two cycles.

- In a cycle in which output 0 has no credit, input 0 is inside a 2-flit
  packet to output 1 and so is not a claim candidate. Input 1's younger header
  is the only candidate and claims output 0.
- In the next cycle a credit returns, input 0 is between packets, and its
  header is not eligible because output 0 is claimed for input 1. Input 0
  starts its next 2-flit packet on output 1, and input 1 takes output 0 and
  ends the claim.
- The two cycles repeat, so input 0's header is passed without limit.

The trace, reduced to the states that change:

.. code-block:: text

   clock first: 6 (2-flit to output 1), second: 1, tick      claim[0]: 1, held[1]: 0, credit[0]: 0
   clock first: 1 (data), credits 0 and 1 back                 grant[0].input: 1, claim[0]: Undefined, bypassed[0][0]: 3
   clock first: 6, tick                                        claim[0]: 1, credit[0]: 0
   clock first: 0, credit 0 back                               header starved

The tile's candidate for the claim is ``head_valid & header & ~locked &
~held & ~claimed`` (xb_tile_allocator, section requests), so the RTL follows
the same rule as the model. The trace has not yet been replayed on the RTL in
a bench test, so this is a finding of the model against the rule in the
interface, not a failing simulation. It is outside the interface's bound for
a waiting header, which is stated for two inputs that contend for one output
only.

Not covered
-----------

- No bench test reproduces the starvation yet, on the tile or at the top.
- The sticky saturation fix (C2) has no switch that the model finds: without
  it no size here starves, as the model notes explain. It is not among the
  switched-off runs.
- With the new finding the packets size fails with every fix on, so the run
  without the output claim (R5) no longer tells the claim's own case apart
  from the new one. Both end in a starved header.
- The three-input and deep sizes were not run with the old claim timing, so
  the table gives no before figure for them.
