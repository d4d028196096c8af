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

Not done
--------

- The stand-alone hand-off SDC (one file per mode and corner with the mean
  clock arrival written as a number) was not written, and the release still
  copies the project's SDC, which needs the sign-off installation's
  ``at_mean_arrival``.
- Its check against the project's SDC, port by port, and the check's
  self-test were not written or run.
- The constraints section of *Pathein-XBAR hand-off notes* is unchanged.
