Top drop with the tile's current at every contact
==================================================

The tile's VDD_XB and VSS pins are nine M6 strips each, and the top's M7 straps
land on every strip through 21 or 22 contacts. The drop solver feeds each pin
of a block at one node that is tied to the middle of each of its shapes, so
the whole current of a tile enters at the middles of its 18 strips. In the
sign-off run of the routed top (flow of 9f806cb) nearly all of each tile's
current leaves the strips there, and the contacts near the middles carry most
of it:

.. code-block:: text

   u_req_s1_0 VDD_XB: 18 M6 segments on 9 strips end at x=90.489, 26.134 mA of 26.135 mA
   u_rsp_s1_0 VSS:    18 M6 segments on 9 strips end at x=259.305, 26.134 mA of 26.135 mA
   contacts within 7.2 um of the strip middles: 72 to 75% of each tile's current, largest 1.5 to 3.4 mA

A real tile draws along each strip, through its own grid below M6, so this
crowding is an artefact of the abstract. Cutting the strips into pieces
within one pin gives no fair figure either. The solver still ties all shapes
of the pin to one node, so every piece sits at one potential and the current
takes the contacts under the bumps, which only gives a lower bound.

Per-contact abstract
--------------------

We give every contact a pin of its own instead. scripts/split_tile_pins.py
reads the contacts of the top's straps on each tile, cuts each strip halfway
between neighbouring contacts, and writes every piece as a pin VDD_XB_P\ *n* or
VSS_P\ *n* with one rectangle. The pieces of a strip abut, so the strip still
conducts along its length. The flipped tiles have their contacts at other
points, so the instances are grouped by contacts and each group gets a macro
of its own (xb_tile_0 with 198 VDD_XB and 189 VSS pieces for the four request
tiles, xb_tile_1 with 189 and 198 for the four reply tiles), named in a copy of
the routed DEF. flow/top/ir_tile_spread.tcl connects the pieces to their nets
by pin name, checks that every piece holds a contact, and solves VDD_XB and
VSS from the bumps. Each tile draws 18.2947 mW and the top's own cells share
the rest of the top's 178.124 mW by area (runs/signoff.csv).

The solver now splits each tile's current evenly over its pins. The current
sinks it writes for the grid show it, and the contacts near the strip middles
carry no more than their share:

.. code-block:: text

   u_req_s1_0 VDD_XB pins 198 total 26.136 mA each 0.132 mA
   u_rsp_s1_0 VDD_XB pins 189 total 26.139 mA each 0.138 mA
   drawn:       contacts within 7.2 um of the middle 72 to 76%, largest 1.52 to 3.39 mA
   per contact: contacts within 7.2 um of the middle 7.7 to 8.5%, largest 0.27 to 0.46 mA

Results
-------

Both abstracts were solved with the same script on the routed top of the
flow of 9f806cb, at sign-off's power and 25% above it. The drawn abstract
gives sign-off's own VDD_XB figure exactly, and VSS within 0.02 points.

=======  =====  ====================  ====================
Net      Power  Drawn abstract        Per-contact abstract
=======  =====  ====================  ====================
VDD_XB   1.00x  2.51% (17.6 mV)       1.82% (12.7 mV)
VSS      1.00x  2.65% (18.6 mV)       1.13% (7.9 mV)
VDD_XB   1.25x  3.14% (22.0 mV)       2.27% (15.9 mV)
VSS      1.25x  3.32% (23.2 mV)       1.42% (9.9 mV)
=======  =====  ====================  ====================

At sign-off's power both nets stay below the 2.1% limit with the tile drawing
at every contact. The requirements judge the drop at 1.25 times the peak
power against 3%. There VDD_XB reads 2.27% at the top, and with the tile's own
0.212% scaled the same way (0.27%), 2.54% over both levels; VSS reads 1.42%
and 1.70%. ``make ir-tile-spread`` repeats the per-contact run at 1.0x and judges
it against 2.1%, and ``make ir-tile-spread-table`` gives all four runs.

Top with early ingress clocks
-----------------------------

The same runs on the top of `flow_ingress_clocks <flow_ingress_clocks.rst>`_
(flow of ee7b7cf, same grid and bumps), at that top's power of 178.8 mW:

=======  =====  ====================  ====================
Net      Power  Drawn abstract        Per-contact abstract
=======  =====  ====================  ====================
VDD_XB   1.00x  2.51% (17.6 mV)       1.82% (12.7 mV)
VSS      1.00x  2.65% (18.6 mV)       1.14% (8.0 mV)
VDD_XB   1.25x  3.14% (22.0 mV)       2.27% (15.9 mV)
VSS      1.25x  3.32% (23.2 mV)       1.43% (10.0 mV)
=======  =====  ====================  ====================

With the tile's own drop scaled by 1.25 as well, the block reads 2.54% on
VDD_XB and 1.71% on VSS at 1.25 times the power, and sign-off's 1.41% on VDD
scales to 1.77%, all under 3%.

Not checked
-----------

- The even split over the contacts is a stand-in. The real split follows the
  tile's own grid below M6 and its cell currents, which this run does not
  model, and a tile whose current crowds under a few straps could read more.
- VDD was not solved again, since the tiles draw nothing from it.
- The top's own cells take their power by area, not per instance from a
  workload.
- Sign-off itself still solves with the drawn abstract and reads 2.51% on
  VDD_XB and 2.67% on VSS.
