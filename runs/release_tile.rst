Release run of the tile
=======================

``signoff run signoff/xb_tile.toml --release`` ran on the tile of record
(flow of 9f806cb at 4 threads, RTL of 279ae1e), the same GDS that the top
reads. Every release bar passed, and the record check found the figures of
the recorded whole run again. The run took 14.5 minutes.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 173 s
   PASS  drc          3 of 3 items passed, 512 s
   PASS  clocks       10 of 10 items passed, 656 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=18.295 period_ns=0.8333 setup_slack_ns=0.000984 hold_slack_ns=0.011444 ...
   SIGNOFF PASS xb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The checks that did not apply are those of hardened blocks, goals and faults,
which the tile's configuration does not hold.
