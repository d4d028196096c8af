Early sign-off of both placed levels
====================================

``signoff run --early`` on each level's placed DEF (tile and top at DEPTH 8).

The first run failed ``sdc`` at both levels. The tile's configuration gave no
port budgets, drivers or loads, and the top's gave none for the status
outputs (``xb_*``) or for the shift mode:

::

  FAIL  sdc          12 of 20 items passed, 120 s
          fail input_delay/func: age_now[0], age_now[1], age_now[2] and 641 more: no [[timing.port]] gives input_ns
  FAIL  sdc          26 of 30 items passed, 80 s
          fail output_delay/func: xb_link_rst, xb_off_ready, xb_ready and 1 more: no [[timing.port]] gives output_ns

We added the tile's 120 ps budgets with the BUFx2 driver and 4 fF load, the
status outputs at the cluster budget (375 ps), and shift-mode budgets no
looser than the functional ones. Both levels then passed:

::

  PASS  sdc          20 of 20 items passed, 123 s
  SIGNOFF PARTIAL xb_tile (not signed off): 5 passed
  PASS  constrained  26 of 26 items passed, 73 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n, xb_power_good
  PASS  sdc          30 of 30 items passed, 78 s
  SIGNOFF PARTIAL pathein_xbar (not signed off): 5 passed

CI repeats both early runs on every landing.

The clean CI run at commit 14cdab1 failed the tile's early run once more,
after a setup false path on ``route_stage`` had been added to the tile's SDC:

::

  FAIL  constrained  18 of 19 items passed, 72 s
          fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): route_stage

The exception was removed, so ``route_stage`` is timed like the other inputs.
