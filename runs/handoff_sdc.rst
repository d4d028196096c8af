Top drop estimate with the tiles' sign-off power
================================================

The top's own drop estimate (``make ir-top``, ``build/pathein_xbar/ir.rpt``)
gave every tile the power of the tile's ``power_total.txt``, 88.28 mW, which
is taken at default activity. The sign-off run of the tile gives 18.29 mW
over the workload window, so the estimate's tile current was about five times
too high.

We now give each tile the ``xb_tile`` ``power_mw`` of ``runs/signoff.csv``.
The rule writes it to ``build/pathein_xbar/tile_power.txt`` and fails when
the record has no such figure. The shared drop script is unchanged, so the
tile's stages are not rebuilt.

The estimate was rerun on the layout of record (the top from the flow of
ee7b7cf) with the upstream stages held, in 4 seconds at 4 threads.

========  ======================  ======================
Supply    Tile at 88.28 mW        Tile at 18.29 mW
========  ======================  ======================
VDD       2.46%                   2.46%
VDD_XB    8.44%                   1.75%
VSS       4.76%                   2.15%
========  ======================  ======================

The top's own cells draw 53.1 mW at TT in both runs, so VDD does not change.

Not done in this run
--------------------

- The stand-alone hand-off SDC and its check were not part of this run; they
  were written later and are recorded in `handoff_sdc_modes
  <handoff_sdc_modes.rst>`_.
