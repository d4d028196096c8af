First whole sign-off of the top
===============================

The first whole ``signoff run`` of ``pathein_xbar``, with ``--record``, in the
modes func, fabric_off and shift and at every corner, on the top that the flow
of e5f30c1 builds at 8 threads, with the tile of `signoff_tile_pass
<signoff_tile_pass.rst>`_. RTL of 7241663. It took 71 minutes on 4 threads, most of it in the mutant
check, and its verdict was ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 82 crossings with no [[crossing]] entry:
                      u_apb_slave.request_addr_q[9] (apb_clk) to u_cfg_bridge.command_addr[9] ...
   FAIL  electrical   fail slew/func/SS: 18 pins over; worst
                      g_tile_port[4].u_port.u_clamp_scan.g_bit[0].u_and/A 0.4281 ns (at most 0.32)
                      fail capacitance/func/SS: 2 pins over; worst
                      g_tile_port[4].u_port.u_clamp_scan.g_bit[5].u_and/Y 97.64 fF (at most 92.16)
   FAIL  slack        fail setup/func/SS: -0.031768 ns, u_req_s1_1/out_flit[115] to
                      g_link[9].u_req.u_source_stage.flit_q[43]; 32 of 26012 endpoints miss
                      fail hold/shift/FF: -0.043779 ns, scan_in[64] to
                      g_edge[1].u_cl_req.flit_q[1]/SI; 6 of 26080 endpoints miss
   FAIL  ir           fail drop/VDD: 8.9619 % (at most 2.1), 62.7 mV at clkbuf_leaf_158_core_clk
                      fail drop/VSS: 8.3089 % (at most 2.1), 58.2 mV at clkbuf_0_core_clk
                      note: static, with ideal supplies: VDD over its 14 pin shapes on M9
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv, rtl, gatesim, bench, coverage, power, clocks, constrained, sdc,
         exceptions, corners, macros, grid, placement, structure, size, design
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught [open: ...]
   FAIL  levels       fail xb_tile: no run of its own has judged this GDS
   PASS  drc          3 of 3 items passed; the deck ran on 198 of the die's 988 windows
   SIGNOFF FAIL pathein_xbar (not signed off): 23 passed; failed: crossings, ir,
   slack, electrical, levels; open: mutants

Figures from the same run: 27,216 synthesized cells, die 95,168 um2, cell area
7,274.4 um2 (tiles not counted), 48.4 mW at TT on the workload with the
tiles' power from their views, 75,310 timed endpoints, 18 exceptions.

An earlier start of the same run on the flow of e3abcb6 was stopped after
its first checks, because that layout had 821 router markers along the south
edge and its lvs check found 193 shorts there. Removing the rows under the
south pins (e5f30c1) left no marker.

Causes and next steps
---------------------

- **Crossings.** The configuration listed only the board's inputs. The APB
  handshake, its held words, the core reset on the APB side and the end of
  the APB clock's scan chain are now listed (19ff28f). A crossings run alone
  on the same layout then passed, 11 of 11 items, with the scan chain's end
  printed as not verified.
- **Setup in func.** All misses start at tile outputs and end in link source
  stages. The clamps and tile output nets were kept out of repair in the same
  commit, so that the clamp check passes, and the placer leaves some clamps far
  from their tile pins. The clamps need placing at their pins before repair.
- **Slew and capacitance.** The same cause, at the scan clamps, whose loads are
  the top's scan chains in the south-west corner.
- **Hold in shift.** ``scan_in[64]`` reaches the first flops of the edge
  registers with too little delay. The flow repairs hold in func only at the
  top, with the scan inputs free; shift-mode hold repair is still missing.
- **Levels.** The tile's GDS had been streamed again after its passing run,
  and the stream wrote the time into it, so the bytes differed though the
  database was the same. The stream now writes no time stamp, and the tile's
  whole run must be repeated on that GDS.
- **IR drop.** The run takes the fourteen M9 pin shapes of each supply as its
  only sources, and the tiles' power from their Liberty views. The grid has
  its bumps in ``bumps.csv``, which the configuration does not yet give as
  ``power.sources``, so this figure is not yet a judgement of the grid.
