First whole sign-off of the tile
================================

The first whole ``signoff run`` of ``xb_tile``, in both modes and at every
corner, on the tile built with ``route_stage`` registered (RTL 7241663, flow
as at 6ce8fee). The run read a copy of the tile's results in a folder of its
own, through a copy of ``signoff/xb_tile.toml`` that differs only in those
paths, because the flow was being rerun in ``build/xb_tile`` at the time. It
took 30 minutes on 4 threads, and its verdict was ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]]
                      what = "unread_input": cfg_wdata[24], cfg_wdata[25], ...
   FAIL  lvs          fail gds/cells: 241 cells differ between the GDS and the
                      database: BUFx10_ASAP7_75t_L is not drawn as in its library, ...
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or
                      pad between: in_flit[277], in_flit[570]
   FAIL  slack        fail setup/func/SS: -0.036069 ns, g_input[2].u_input.head_index[10]
                      to u_allocator.g_input[2].u_compare.greater[22]; 73 of 10286 endpoints miss
                      fail output_setup/func/SS: -0.001283 ns, in_flit[141] to in_credit[0]
                      fail hold/func/FF: -0.002615 ns, in_flit[275] to
                      g_input[3].u_input.g_entry[0].u_entry.flit[59]; 10 endpoints miss
   PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20
   PASS  coverage     lines 100 %, 196 of 196; branches 100 %, 109 of 109
   PASS  ir           drop/VDD_XB 0.28743 % (at most 0.3); drop/VSS 0.26529 %
   PASS  clocks       port_skew/func/SS/core_clk 0.039761 ns (at most 0.041665)
   ERROR record       runs/signoff.csv has no row for xb_tile
   SIGNOFF FAIL xb_tile (not signed off): 21 passed; failed: structure, drc, lvs,
   slack, electrical, record

Figures from the same run: 35,208 synthesized cells, cell area 6,083.6 um2 in a
core of 8,770.4 um2, 22.09 mW at TT on the workload, clock latency 178 ps
(mean at SS), clock skew 51 ps, largest clock slew 53.5 ps.

Causes and fixes
----------------

- The GDS was streamed with every kit cell drawn from its LEF abstract, so
  drc and lvs both failed on the cells. The stream now takes every cell from
  the kit's GDS. A second run of drc and lvs alone on the restreamed GDS of the
  same database passed both (lvs 7 of 7, drc 3 of 3, 36 of 108 windows).
- The unread inputs are the top byte of the configuration write data, which
  no tile register stores. They are listed under ``[[allow]]`` with that
  reason.
- Slack and port buffers are left to the next tile run. The setup misses are
  age compares whose launch clock arrives 30 ps after the capture clock, and
  credit inputs into the allocator. The hold misses are flit inputs straight
  into entry registers with a minimum input delay of 0.

Not judged in this run: ``levels``, ``goals`` and ``faults`` (nothing listed),
``antenna`` (the kit has no antenna rules) and ``macros`` (none).
