Allocator claim fix, tried on both levels
=========================================

Finding G6 of *Pathein-XBAR design review* is a header that starves without
bound: while the oldest header for an output sits at an input that is inside
a packet to another output, that header is no claim candidate, so a younger
header claims the output, and the two alternate. This run tried the fix on
the RTL of record (279ae1e) in a scratch clone of 1aa64ea, through the models,
the bench, both layouts and the whole sign-off of both levels. It was not
adopted, because the tile's own setup gate missed by 1.0 ps. The RTL, the
model and the layouts of record are unchanged.

The change
----------

One term left the claim candidate in ``rtl/xb_tile_allocator.v``: a header
whose input is inside a packet (``locked``) takes part in the claim, and the
claim then waits for that packet's last flit, because the input offers nothing
else until then. The change is the one that ``tests/cases/bench_claim_locked.sed``
applies for the starve run's self-test. *Pathein-XBAR interface* (section
Output claim), the cycle model and the allocator model (as a fix
``CLAIM_INSIDE_PACKET``) were changed to match in the scratch clone.

Function
--------

All in the scratch clone, at the thread counts of record:

- ``make model``, rumur 2025.02.02 at 4 threads, 5 min 5 s: every size
  passes with every fix on, the packets size included (71,099 states,
  2,271,640 rules, 20 s), and each switched-off fix is found again. With
  ``CLAIM_INSIDE_PACKET`` off the packets size finds the starved header again
  (46,017 states, 7 s).
- The bench (Verilator, ``-O0``): all eleven runs of the run list pass, and
  ``+test=starve``, added as the twelfth, passes at every phase:

  .. code-block:: text

     starve: phase 0, the header from cluster 0 reached slice 0 after 21 cycles
     starve: phase 1, the header from cluster 0 reached slice 0 after 25 cycles
     starve: phase 2, the header from cluster 0 reached slice 0 after 24 cycles
     starve: phase 3, the header from cluster 0 reached slice 0 after 23 cycles
     starve: phase 4, the header from cluster 0 reached slice 0 after 22 cycles

- The starve run fails as before on a copy whose claim leaves inputs inside
  a packet out again, and all twelve runs pass in four-state simulation.
- Throughput of the workload run is unchanged: 7.171 and 7.128 flits a cycle
  at ``DEPTH`` 3, 10.067 and 10.056 at ``DEPTH`` 8. The cycle model's mixed
  workload moved by at most 0.05 flits a cycle.

Layouts and sign-off
--------------------

``make THREADS=4 final-tile views-tile`` (4 min 29 s) and ``make THREADS=8
final-top`` (5 min 18 s), with the flow, bump map and constraints of record.
Synthesis gave 30,465 tile cells (30,455 of record). The whole sign-off ran
with ``--record`` into the scratch clone's own build folder, the tile first;
``runs/signoff.csv`` of the repository was not changed.

=============================================  ====================  ====================
Sign-off figure                                Tile                  Top
=============================================  ====================  ====================
Verdict                                        SIGNOFF PASS          SIGNOFF OPEN (drop)
Time                                           19 min 50 s (-j 7)    29 min 21 s (-j 11)
Setup, SS                                      +2.1 ps (+1.0)        +1.9 ps (+17.4)
Hold, FF, every mode                           +13.5 ps (+11.4)      +7.1 ps (+7.4)
Port registers from the mean arrival           10.5 ps               35.2 ps (35.5)
Power, TT, workload                            18.36 mW (18.29)      177.9 mW (179.2)
Placed cells                                   40,463 (40,401)       47,338 (47,283)
Drop VDD_XB, VSS (VDD)                         0.227%, 0.233%        3.69%, 2.67% (1.38%)
Mutants, control                               93.3%, 95%            86.7%, 80%
Lines, branches                                100%, 100%            99.6%, 99.2%
=============================================  ====================  ====================

Figures of record in brackets. The top's worst setup path ran from
``g_tile_port[7].u_port.cfg_addr_q[3]`` into ``u_rsp_s2_1/cfg_addr[3]``. The
surviving mutants were those listed in `mutants_top <mutants_top.rst>`_ at
both levels. The drop is the open item of record, under its ``tool:`` row.

Own checks
----------

``make -j3 -k ci-placed-checks equiv-ci measure-ci netsim-ci`` and ``make
-k ci-tile-checks`` on the trial layouts: every check passed but two.

- The tile's setup gate read -1.0 ps (``out_credit[0]`` to
  ``u_allocator.held[2]``, with the 120 ps port budget), where sign-off read
  +2.1 ps. The flow's own final report read -2.0 ps. The layout of record
  reads 0.0 ps on the same kind of path (``out_credit[4]`` to
  ``u_allocator.held[2]``), so this gate stands at the edge of what the tile
  flow reaches on these port paths.
- The top's equivalence self-test ended in no answer (exit 2, the search's
  budget used up at 252 s) instead of a difference: the first XOR2 of the new
  netlist fed a counter bit of an egress register
  (``g_edge[6].u_sl_rsp.flits_left[0]``), and an XNOR2 there only inverts the
  bit's next state. With the top's first AND2 made OR2 the proof ended in a
  difference (exit 1) in 7 minutes, so the self-test breaks an AND2 at the
  top from now on (``tools/equiv.mk``).

Flat timing on the trial: setup +8.9 ps at SS, hold +10.1 ps at FF in func;
core_clk insertion 429.8 ps and skew 90.7 ps at SS; SLVT 17.6% of the block.

Three attempts at the tile's gate
---------------------------------

Each was one whole tile build; none was kept.

- The routed repair keeping a round for any gain (the repair's own option
  for narrow misses): the gate read -0.7 ps, the flow's final report -1.6 ps.
- The hold register's start term taking the length of the input's head for
  that output, instead of the OR over the input's grants (an OR5 of 51.8 ps on
  the worst path into ``held``): global routing left 3,834 gcells over
  capacity before repair (596 without it), the gate read -14.5 ps on a port
  to port path (``in_flit[68]`` to ``in_credit[0]``), and the change was
  dropped.
- ``held`` taken from the lock registers (an output is held while an input
  is locked to it), so that it needs no register and no next-state logic on
  the grant paths: all twelve bench runs, the starve self-test, the
  four-state runs and the throughput runs passed, but global routing left
  8,682 gcells over capacity, and the gate read -13.7 ps (``out_credit[6]``
  to ``g_output[5].u_output.count[1]``).

Both logic changes moved the worst paths away from ``held`` and raised the
global route's overflow several times over. One build each does not tell
whether the logic or the new placement caused that, and no further builds
were made.

Not done
--------

- The fix was not adopted, so G6 stays a listed miss, and the bench run and
  the model's packets size still fail on the RTL of record.
- The tile's drop maps were made for the trial
  tile (``--only power,ir``, 17 min 47 s for both) but not solved at the top.
- No release run, ``make release`` or ``make signoff`` ran on the trial.
- The case that the fix opens was not run: an open packet whose sender
  leaves a gap can hold a claimed output as well as its own.
