Top trial at DEPTH 8
====================

The first placement of the top with the eight tiles as macros, from the
DEPTH 8 tile's views (189.4 x 59.9 um).

=================================  ===========================
Figure                             Value
=================================  ===========================
Synthesized cells                  27,350 (10,472 flops)
Outline                            393.98 x 262.71 um (1.500:1)
Placed standard cells              55,959, of them 22.5k buffers
Utilization of the rows            64.0%
WNS, TNS at SS                     -37.7 ps, -783 ps
Hold (func, before repair)         +4.9 ps
=================================  ===========================

The worst paths went from the register bus flops of ``xb_top_tile_port`` to
the tile's ``cfg_addr`` pins (-37.7 ps), because the tile left only 103 ps on
the outside of its ``cfg_*`` inputs. The same inputs placed a second time
gave -10.2 ps, so about 30 ps of the figure is placement noise.

The outline was larger than the plan's 345 x 230 um because the tile was.
With the tile at ``DEPTH`` 4 the top came to 361.5 x 241.1 um
(`flow_depth4 <flow_depth4.rst>`_).

Not checked here: fabric_off mode stops the tile clocks by case analysis,
which leaves the tile pins unclocked in ``check_setup``. That mode was later
judged by the early sign-off run (`early_signoff <early_signoff.rst>`_).
