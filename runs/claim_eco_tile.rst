Claim ECO on the released tile
==============================

Release 1.2 brings the claim fix of finding G6 into release 1.1's routed tile
as a functional ECO (*Pathein-XBAR design specification*, section Release
1.2). This record covers the netlist edit, the layout stage and the first
whole sign-off of the ECO tile, all on the layout of 5e4e4fd built from
release 1.1's tile (``make THREADS=4 eco-claim-tile``, under a minute).

Edit
----

``make eco-claim-edit`` (9 s) reads the netlist of the released routed tile
and the slow corner's Liberty:

.. code-block:: text

   claim ECO edit of 40401 cells: 72 claim registers, 8 locked registers with 63 literal nets
   tied: 64 claim-only reads of locked, in 64 gates, to locked = 0
   duplicated: 0 shared gates (a shared gate reading locked drives no claim-only gate: 282 left alone)
   retargeted: 64 (19 AND4x1 -> AND3x1, 2 AND4x2 -> AND3x2, 2 AND5x1 -> AND4x1, 1 AO21x1 -> AND2x2,
                   6 OR3x1 -> OR2x2, 33 OR4x1 -> OR3x1, 1 OR4x2 -> OR3x2)
   added: 0
   removed: 1
     rebuffer7533 INVx1_ASAP7_75t_R: no load left after the edit
   nets whose pins change: 225 (22 lose loads, 0 gain loads)

Each of the 64 reads is one ``locked[i]`` term of one output's claim
candidate (8 inputs by 8 outputs). No shared gate needed a copy, so the front
logic on the ``in_valid``, ``in_flit`` and ``out_credit`` nets gains no load.
The kit has no OR2x1, so the six OR3x1 become OR2x2 of the same width.

The edited netlist is proved equal to the patched RTL (``make
eco-claim-equiv``, 50 s), and release 1.1's netlist is refuted against it
(``make eco-claim-equiv-selftest``, a difference at ``in_credit[3]`` in 20 s).

Layout
------

The edit is applied in the layout tool's edit session with every released
cell locked. The 64 cells keep their origins and fit their sites, so no cell
moved. Only the changed nets are routed, but the router may move neighbours.
Two settings of the session's global route were tried on the same edit:

=====================================  ==================================  ====================
Figure                                 Release's reserve of tracks (0.25)  No reserve (adopted)
=====================================  ==================================  ====================
Overflow of the changed nets, gcells   113                                 29
Neighbouring nets moved (own count)    154                                 112
Nets rerouted (sign-off)               442                                 377
Setup, SS, own gate (released 0.0 ps)  -1.9 ps                             +0.3 ps
=====================================  ==================================  ====================

With the reserve, the changed nets took detours and pushed wires beside the
``out_credit`` to ``held`` paths aside, and the gate read ``out_credit[5]``
to ``u_allocator.held[6]`` at -1.9 ps. With every track open they stay near
their old paths.

Every endpoint was timed before and after the edit in the same session
(``eco/claim/worse_paths.py``): no endpoint ended more than 0.1 ps below its
released slack and below the margins, so no repair was needed and none was
made. Setup: worst -0.96 ps released, -0.66 ps after, on the session's own
extraction; hold: 12.36 ps both.

Results
-------

``signoff run signoff/xb_tile_claim.toml -j 7`` (18 min 42 s) passed every
check but ``record``, which wants the ``--record`` run:

===================================  =============  =============
Figure                               Release 1.1    ECO
===================================  =============  =============
Setup, sign-off, SS                  +0.98 ps       +1.58 ps
Hold, sign-off, FF                   +11.4 ps       +10.05 ps
Setup, own gate (``tile_setup_ss``)  0.0 ps         +0.3 ps
Hold, own gate (``tile_hold_ff``)    +12.8 ps       +12.3 ps
Setup, final stage's own report      -1.0 ps        -0.7 ps
Cells added, removed, resized        --             0, 1, 64
Cells moved, nets rerouted           --             0, 377
Placed cells                         40,401         40,400
Power, TT, workload                  18.29 mW       18.30 mW
Drop VDD_XB, VSS                     0.227%         0.227%
Mutants, control                     93.3%, 95%     93.3%, 95%
Router violations, DRC, LVS          0, pass, pass  0, pass, pass
===================================  =============  =============

The worst setup path is the same in both, ``out_credit[6]`` to
``u_allocator.held[6]``. The worst hold path is also the same,
``in_flit[493]`` to ``g_input[6].u_input.g_entry[1].u_entry.flit[61]``, and
its data path is unchanged to 0.1 ps. Its 1.4 ps come from the port budget's
reference: sign-off counts input delays from the register nearest the mean
clock arrival, and the moved neighbours changed the clock wires' load by
about 1 aF, so the pick went from ``u_allocator.g_output[6].u_compare.greater[2]``
(100.5 ps) to ``u_regs.cfg_rdata[27]`` (99.1 ps). Every input-port hold path
reads 1.4 ps less for that, and every input-port setup path 1.4 ps more. No
register or data path lost slack, so this was not repaired.

The frozen check passed with ``rebuffer7533`` listed. The abstract equals
release 1.1's byte for byte (``make eco-claim-tile``).

Not done here
-------------

- The bench of this run was release 1.1's list with the starve run. The
  ECO's whole run list, the recorded run and the release run are in the
  release 1.2 record.
- The router still moves neighbouring wires. Holding them as special wires
  in a separate session, as the closing notes of the sign-off command
  describe, was not tried.
