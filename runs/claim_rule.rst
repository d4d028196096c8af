Choice of the claim rule
========================

Finding G6 of *Pathein-XBAR design review* is a header that starves without
bound, because a header whose input is inside a packet takes no part in the
output claim. The claim ECO takes the fix that was tried before (`claim_fix
<claim_fix.rst>`_): such a header claims too, and its claim waits for its
input's packet to end. Gaps between the flits of a packet are legal at the
block's ports, so with the fix a claimed output can also wait while the
claiming input's packet waits for a flit that its sender has not sent. A
narrower rule was proposed instead: an input inside a packet claims only once
that packet has fully arrived, so that a claim never waits for a gap. This run
put both rules, and release 1.1's, through the allocator model with senders
that leave gaps, and the trial rule through the bench on the patched copy of
the ECO. The trial rule is taken. The files of record are unchanged: the
model, bench and RTL changes are the ECO's patches, applied to a copy by
``make eco-claim-src``.

The trial rule is also the only one that the layout ECO can make: it ties
``locked`` to 0 at the claim's existing gates, while the narrower rule needs
new logic on the claim path. The model gives a reason of its own: the
narrower rule does not end the starvation.

The allocator model
-------------------

The model (rumur 2025.02.02, 4 threads, run times of the model binary alone)
gained:

- the fix ``CLAIM_INSIDE_PACKET``, on by default, which ``--without`` switches
  off to give release 1.1's rule;
- the narrower rule as a setting, ``CLAIM_AFTER_ARRIVAL``: an input inside a
  packet is a claim candidate only if all of the packet's remaining flits are
  in its buffer at the start of the cycle, as the claim is decided on that
  state. With ``ARRIVAL_COMPLETES`` a last flit that arrives in the claim cycle
  counts too, which the tile could only do with the arrival fields on the
  claim path;
- a count of the cycles that a waiting header loses while its output has the
  credits for it and for the header that claims the output. A cycle lost to a
  sender's gap is counted apart, not against the limit, in one of three kinds:
  a gap in the packet that holds the output, in the open packet of the input
  that claims it, or at the header's own input. Each kind is a cover, and the
  packets size must hit all three (``--covers``, a new option of the checker).
  The limit is 4 cycles (``LOST_LIMIT``), the smallest that the packets size
  meets: at 3 it fails after 27,192 states;
- ``FIND_CLAIM_GAP``, which makes F1's case an error: a claimed output idles
  while the claiming input's open packet waits for its sender and another
  input's header has the credits to use the output;
- ``SECOND_PACKETS``, a size in which input 1 sends 2-flit packets to output 0
  as well, so that both inputs leave gaps.

Input 0's sender of release 1.1's model could already hold back a data flit
for any number of cycles; the gaps were only left out of the count.

``make eco-claim-model-rules`` runs the table below and fails unless every
run ends as recorded (3 min 11 s). The narrower rule runs there at a lost-cycle
limit of 10, since at 4 it exceeds that count before the passes of G6 show.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - States
     - Rules fired
     - Time (s)
     - Outcome
   * - G6, packets size
     - trial (release 1.2)
     - 112,400
     - 3,555,440
     - 47
     - no error; gaps reached 31,526 times in a holding packet, 25,154 in a
       claiming input's packet, 45,421 at the header's own input
   * - G6, packets size
     - narrower
     - 58,799
     - 1,094,820
     - 13
     - **header starved**
   * - G6, packets size
     - narrower, arrival counts
     - 99,369
     - 2,695,750
     - 34
     - **header starved**
   * - G6, packets size
     - release 1.1
     - 60,615
     - 1,090,813
     - 13
     - header starved (found without ``CLAIM_INSIDE_PACKET``)
   * - F1, packets size
     - trial
     - 6,739
     - 47,536
     - 1
     - found: claimed output idles for a gap
   * - F1, packets size
     - narrower
     - 6,878
     - 48,132
     - 1
     - found
   * - F1, packets size
     - narrower, arrival counts
     - 3,829
     - 18,362
     - 0
     - found
   * - F1, packets size
     - release 1.1
     - 8,126
     - 66,902
     - 1
     - found
   * - two senders of packets
     - trial
     - 117,082
     - 1,544,975
     - 18
     - **header lost too many cycles**
   * - two senders of packets
     - release 1.1
     - 114,458
     - 1,380,376
     - 17
     - header lost too many cycles

States vary by a few per cent between runs of one case with an error, with
the order in which the threads reach it.

Why the narrower rule starves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is G6's. Input 0 keeps sending 2-flit packets to output 1, and its
sender sends each data flit in the cycle in which the tile takes it. At the
start of that cycle the data flit is not in the buffer, so the packet has not
fully arrived and input 0 is no claim candidate. Input 1's younger header
claims output 0 in just those cycles, as in release 1.1. With the arriving
flit counted, the sender waits one cycle before each data flit, and the trace
is the same one cycle later. Either way a header starves with no gap at all or
a gap of one cycle, so the narrower rule would not let the bound count gaps
apart.

F1 under every rule
~~~~~~~~~~~~~~~~~~~

The claimed output idles for a gap under every rule, release 1.1's included.
In each trace input 0 is between packets at the start of a cycle, its header
for output 0 lacks credits and claims it, and in the same cycle input 0 starts
a 2-flit packet on output 1, whose data flit its sender holds back. The claim
is decided on the state at the start of the cycle, so no rule of that timing
can see the new packet. The trial rule widens the case to any cycle of an open
packet; it does not create it. The bound therefore counts these cycles apart
(``G_claim`` in *Pathein-XBAR interface*, section Output claim).

Two senders of packets
~~~~~~~~~~~~~~~~~~~~~~

With input 1 sending 2-flit packets to output 0, a single-flit header of
input 0 for output 0 loses a cycle in every cycle, under the trial rule and
under release 1.1's: input 0 starts a 2-flit packet to output 1 whenever it is
between packets and output 0 is held by input 1, and input 1 starts its next
packet on output 0 in the cycle in which input 0 sends the data flit. Both
outputs get a credit back in every cycle, so the header never lacks credits,
never claims, and neither the claim nor the age helps it. The trace repeats
every two cycles (LOST_LIMIT 6: 268,259 states, 67 s; 8: 395,766 states,
130 s). The case is not in ``make model``; it is a finding at the tile's
ports, where credits can come back as fast as flits leave. In the block an
output gets back at most three credits per credit loop of five or more
cycles, and input 0's sender at most two credits beside the waiting header,
so neither can keep to a period of 2. A bench try (the starve run's layout,
input 1 sending 2- to 3-flit packets, output 0's endpoint taking a flit every
cycle or every other cycle, input 0's packets every 5 or 6 cycles, every
phase) found no wait over 12 cycles; at a period of 3 or 4, input 0's flits
find no credits.

The models of record
~~~~~~~~~~~~~~~~~~~~

``make model`` now reads the model files from the patched copy
(``MODEL_SOURCE``), and ``make MODEL_SOURCE=model model`` runs release 1.1's.
With the patched copy every size passes and every switched-off fix is found
again (5 min 37 s, with other jobs on the machine):

=========================================  ============  ==============  ========  =============================
Run                                        States        Rules fired     Time (s)  Outcome
=========================================  ============  ==============  ========  =============================
link protocol                              6,439,380     44,932,995      135       no error
allocator, packets                         112,400       3,555,440       48        no error, every gap covered
allocator, three inputs                    88,813        3,789,123       64        no error
allocator, deep                            12,196        201,306         5         no error
allocator, packets, OUTPUT_CLAIM off       990           4,917           0         header starved
allocator, packets, CLAIM_INSIDE_PACKET    62,726        1,117,766       14        header starved
off
allocator, three inputs, LRG_TIES off      20,706        194,980         3         header starved
allocator, deep, OPEN_PACKET_HOLDS_INPUT   9,031         107,308         1         tile holds flits and grants
off                                                                                nothing
=========================================  ============  ==============  ========  =============================

The four switched-off fixes of the link protocol model are found as before.
With release 1.1's files the packets size still finds the starved header
(52,259 states, 10 s). ``make model-ci`` now runs the packets size too.
``make model-selftest`` also sees the checker fail a run that missed a cover
that it must hit.

The cycle model takes the trial rule as its default (``--claim inside``;
``--claim between`` gives release 1.1's). At ``DEPTH`` 3 it gives 7.12 and
7.16 flits a cycle with single flits under both rules, and with packets of 1
to 3 flits 4.13 and 4.16 under release 1.1's rule against 4.14 and 4.15 under
the trial rule (request and reply).

The bench
---------

The patched bench was built with Verilator 5.046 at ``-O0`` on the patched
RTL (``make eco-claim-bench``) and on release 1.1's (the selftest and the
throughput target), at ``DEPTH`` 3.

Starved header
~~~~~~~~~~~~~~

``+test=starve`` now runs G6's case on both networks and at both stages: at
the first stage between endpoints 0 and 2 on the first-stage tile 0
(``u_req_s1_0``, ``u_rsp_s1_0``), as before, and at the second stage between
endpoints 0 and 1, which meet only on the second-stage tile 0 (``u_req_s2_0``,
``u_rsp_s2_0``, outputs 0 and 4). The period is 5 at the first stage and 6 at
the second, the shortest at which release 1.1's rule starves the header there
(of periods 3 to 10; at 3 and 4 the scripted flits find no credits). Waiting
cycles of the header, each phase:

=====================  ======  ==========================  ==========================
Network, stage         Period  Patched RTL                 Release 1.1's RTL
=====================  ======  ==========================  ==========================
request, first         5       21, 25, 24, 23, 22          21, 25, **551**, 23, 22
reply, first           5       21, 25, 24, 23, 22          21, 25, **551**, 23, 22
request, second        6       13, 12, 18, 16, 15, 14      starved at phase 3 (548)
reply, second          6       13, 12, 18, 16, 15, 14      starved at phase 3 (548)
=====================  ======  ==========================  ==========================

The bound is 538 cycles at the first stage and 540 at the second. On release
1.1's RTL the run fails at the four starved phases, at 542 and 543 cycles
against those bounds.

The run then checks that a claim binds until its own header is granted, on
both networks at the second-stage tile 0: endpoint 0's 3-flit write claims
output 0 while an older single flit from endpoint 1 still waits at the first
stage, and when that flit reaches the second stage the write must still go
first. Its last line on the patched RTL:

.. code-block:: text

   starve: 22 of 22 cases within the bound (538 cycles at the first stage, 540 at the second, both networks, every phase), longest wait 25 cycles; a claim at the second stage held against a later, older header on 2 of 2 networks

Gaps
~~~~

``+test=gap`` runs on both networks at the first-stage tile 0. Endpoint 2
streams single flits to endpoint 0, which takes one every 5 cycles, and
endpoint 0 leaves a gap of 60 cycles inside one packet: in the claim case a
2-flit packet to endpoint 1, sent just after a single flit to endpoint 0 whose
header claims output 0 while its input is inside the packet; in the hold case
a 3-flit packet to endpoint 0, which holds output 0 through the gap. Every
header that reaches endpoint 0 must do so within the bound plus the gap
(538 + 60), and endpoint 2's stream must reach it again after the gap.

===============  =========================  =====================  ==============================
Case             Longest header wait        Output 0 idle, up to   Stream back after the gap
===============  =========================  =====================  ==============================
claim, ECO       76                         52                     20
hold, ECO        73                         32                     24
claim, 1.1       87                         5                      35
hold, 1.1        73                         32                     24
===============  =========================  =====================  ==============================

Cycles, the same on both networks. In the claim case the ECO's output 0 idles
for most of the gap (F1), and release 1.1's does not, because there the
waiting header claims only after the gap; its stream then comes back later.
The run fails on a copy of the patched RTL whose claim never ends.

Every run of the list
~~~~~~~~~~~~~~~~~~~~~

``make eco-claim-bench`` runs release 1.1's eleven runs, ``starve``, ``gap``
and ``packets``: all fourteen pass. ``make eco-claim-bench-four-state`` runs
them in four-state simulation: all pass (24 s). ``test=claim`` runs the
ECO's three in one, for sign-off (below), and passes (5.4 s).

Throughput
----------

``packets`` offers uniform packets of 1 to 3 flits at every input (the
workload run offers single flits only, so no input is ever inside a packet
there). One window of 1500 cycles moves by up to 3% from seed to seed, and
one of 20000 cycles still by up to 1.3%, so ``make eco-claim-throughput``
takes the mean of seeds 1 to 4 over 20000 cycles each. It fails unless that
mean keeps at least 99% of release 1.1's on each network, or, where the cycle
model predicts a larger loss from the rule, release 1.1's mean less that
loss; and unless the single-flit workload run keeps CI's limit of 6.4 flits a
cycle. A gain passes: the check is one-sided.

=========================================  ================  ================  ================
Run (flits a cycle, request and reply)     Release 1.1       ECO               Change
=========================================  ================  ================  ================
workload, single flits                     7.171, 7.128      7.171, 7.128      0, 0
packets of 1 to 3 flits, seed 1            4.140, 4.151      4.151, 4.175
packets, seed 2                            4.142, 4.150      4.157, 4.140
packets, seed 3                            4.125, 4.154      4.141, 4.122
packets, seed 4                            4.146, 4.149      4.129, 4.123
packets, mean of the four                  4.138, 4.151      4.144, 4.140      +0.15%, -0.26%
=========================================  ================  ================  ================

The cycle model predicts +0.24% and -0.24% for the mean. The single-flit
figures are the same cycle counts as release 1.1's.

Checks seen to fail
-------------------

``make eco-claim-function-selftest`` passes only if each check fails on its
bad input: the starve run on release 1.1's RTL, the gap run on a claim that
never ends, the throughput comparison of an ECO figure 2.1% and 1.8% below
release 1.1's, the workload limit on CI's low log, and the four-state runs on
an APB slave with ``pready`` unknown out of reset.

Mutants of the claim's candidate term
-------------------------------------

Sign-off's mutants were not run (below). Four changes of the candidate term,
each in every tile and for every input and output, were built by hand and run
through the fourteen runs:

- ``~held[o]`` left out: caught by ``held`` (a flit overtook an older one).
- ``head_valid`` left out: caught by every run (flits undelivered).
- ``header`` left out: passes every run, and changes nothing. A head that is a
  data flit belongs to a packet that holds the output, so ``~held[o]`` is 0
  for it anyway.
- ``~claimed[o]`` left out: passed all fourteen runs as they were. A claim
  could then move to an older header that reaches the tile after the claim,
  which happens only at the second stage. The starve run's claim check above
  was written for it and now fails on it on both networks.

Sign-off of the bench
---------------------

``signoff run`` of the ECO tile with ``--only lock,design,bench``, twice:

- With the design file of the fourteen runs (1 min 34 s): lock and the bench
  pass (17 items, 92 s, 33.8 s of simulation), and design fails: "14 runs (at
  most 12)". The sign-off tool takes at most twelve runs, and release 1.1's
  list already has eleven.
- With twelve runs, release 1.1's and ``test=claim``, which runs ``starve``,
  ``gap`` and ``packets`` in turn (1 min 40 s): lock, design and the bench
  pass (15 items, 98 s, 36.2 s of simulation, against the tool's advice of
  40 s for all runs together). SIGNOFF PARTIAL.

The design file follows ``ECO_BENCH_RUNS``, which holds the fourteen runs, so
the ECO's sign-off and CI's lock, design and bench checks fail on design
until the design file takes the twelve (``ECO_SIGNOFF_RUNS``). Coverage and
mutants were not in either run.

Not run
-------

- Sign-off's coverage and mutants of the patched tile; only the hand-built
  mutants above.
- The two-sender case in the model with a credit loop as long as the block's;
  the bench try covers one layout and a few periods.
- The gap run at the second stage, and gaps longer than 60 cycles.
- Throughput at ``DEPTH`` 8, and seeds beyond 4 of the packets run.
- No layout, timing or sign-off of the layout was run for this record.
