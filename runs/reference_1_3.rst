Reference build of release 1.3
==============================

The reference for release 1.3 is the RTL with the claim fix folded into the
source (bb34105) and no new clock gate, built through the flow of release 1.2
at both levels (``make THREADS=4 final-tile views-tile``, ``make THREADS=8
final-top``). Every power and timing change of the release is measured
against it and against release 1.2's ECO database.

Tile setup at the output hold registers
---------------------------------------

The first reference tile read -2.0 ps in the final stage's own report, the
same figure as the trial rebuild with the claim fix (``runs/claim_fix.rst``).
The failing paths all ran from ``out_credit`` through the credit check and the
output pick into ``u_allocator.held``:

.. code-block:: text

   Startpoint: out_credit[0] (input port clocked by core_clk)
   Endpoint: u_allocator.held[2]$_SDFF_PP0_
                         174.3  174.3   clock network delay (propagated)
                         120.0  294.3 ^ input external delay
                                934.5   data arrival time
                         150.4  983.7   clock network delay (propagated)
                          -2.0   slack (VIOLATED)

The tree clocked the eight ``held`` registers about 24 ps ahead of the mean
arrival that sets the port budget, while the paths that start at them kept
14.3 ps or more (``held[2]`` to ``claim_owner[23]``) and hold into them kept
18.6 ps at FF. The routed repair stopped at -1.5 ps, because the rows near
the allocator are crowded and the hold rounds pushed setup back each time.

Two tries with ``set_clock_latency`` on the ``held`` clock pins ahead of the
tree (+8 ps, then -10 ps) moved nothing: the tree builder takes a sink's
latency as insertion that is already there and built the registers 144.0 and
142.9 ps out, and the final report read -14.6 and -8.5 ps because the repair
took other turns. The fix is one ``BUFx2`` in the clock of each ``held``
register, put in after the tree and before the repair
(``flow/tile/load_corners.tcl``, ``delay_hold_clocks``).

=================================  ==========  ==========
Tile, final stage's own report     Before      After
=================================  ==========  ==========
Setup, SS (ps)                     -2.0        +7.2
Hold, FF (ps)                      +14.6       +15.1
Own setup gate, SS (ps)            -1.0 (trial)  +7.1
=================================  ==========  ==========

Sign-off, reference
-------------------

``signoff run signoff/xb_tile.toml --only slack,clocks,power`` and
``signoff run signoff/pathein_xbar.toml --only slack,power`` on the reference
databases. The top's run had no tile run beside it, so its power is the top's
own cells alone (``macro_power_mw`` 0).

=================================  ==============  ==============  ==============
Figure                             Release 1.2     Reference       Reference top
                                   tile            tile            (own cells)
=================================  ==============  ==============  ==============
Setup, SS (ps)                     +1.58           +8.90           +4.19
Hold, FF (ps)                      +10.05          +11.41          +7.35
Power, TT, workload (mW)           18.295          17.985          32.735
Clock network (mW)                 2.476           2.348           7.206
Registers (mW)                     5.782           5.783           12.745
Combinational (mW)                 10.038          9.854           12.784
Leakage (mW)                       0.113           0.114           0.080
=================================  ==============  ==============  ==============

The reference tile draws 1.7% less than release 1.2's ECO tile. The
difference is in the combinational group and comes from the rebuilt layout,
not from the RTL, which computes the same values in every cycle.

The top's final report read +6.8 ps setup and +7.5 ps hold. The top was
built again because its synthesis reads the tile's slow timing view, which
changed with the rebuilt tile.

Not run on the reference: the whole sign-off of either level, the own checks
other than the tile's setup gate, and the idle power.
