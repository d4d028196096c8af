Own checks on the DEPTH 3 layouts
=================================

The project's own checks, run on the layouts of 9f806cb (tile at 4 threads,
top at 8) from the RTL of 279ae1e: ``make equiv-ci measure-ci netsim-ci``,
with the power bench of 829b5e5 and the measurement gates of 1714edb.

==========================================  ==============================  ========
Check                                       Figure                          Result
==========================================  ==============================  ========
Flat setup, func, SS                        -51.7 ps                        open
Flat hold, func, FF                         -0.6 ps                         open
Flat core_clk insertion, skew, SS           427.8 ps, 46.9 ps (650, 120)    pass
Flat core_clk insertion, skew, FF           287.0 ps, 39.6 ps (650, 120)    pass
Flat apb_clk insertion, skew, SS            135.8 ps, 6.8 ps                pass
SLVT share of the block's cells             18.4% (at most 32%)             pass
Utilization, routed, tile and top           69.6%, 57.8% (reported only)    --
Router violations, tile and top             0, 0                            pass
Unconstrained endpoints, SDC errors         0, 0 at both levels             pass
Tile setup SS, hold FF (flow)               0.0 ps, +12.8 ps                pass
Top setup SS, hold FF (flow)                -51.5 ps, +1.0 ps               open
Equivalence, tile and top final netlists    proved (scan_en = 0)            pass
Scan shift, tile                            8 chains of 563 and 564 flops   pass
Scan shift, top                             80 ports, chains up to 692      pass
Power bench, three power-ups                1,219 cycles, 768 packets,      pass
                                            no unknown output or register
Power bench, two unexpected losses          965 cycles, 915 packets, only   pass
                                            the stated window unknown
Clamp check, final top                      5,072 of 5,072 tile outputs     pass
Reset check, final top                      no control output unknown       pass
==========================================  ==============================  ========

The loss run saw unknown outputs after edges 1 and 2 of ``core_clk`` from
the fall of ``xb_power_good``, and unknown registers after edges 1 to 3, which
is exactly the window that *Pathein-XBAR interface* states. Its first run on
the final netlist failed: once stitched, ``scan_out[79:64]`` follow a register
of the top each and were unknown for the registers' three edges. Those bits
now share the registers' window (829b5e5).

The clock-gating report (``make clock-gating``) counts 1,728 of 4,511 tile
flops (38.3%) and 9,528 of 10,472 top flops (91.0%) behind a clock gate, 50.2%
of the block, and every ungated bank has a written reason.

Each check has a self-test that fails on a bad input; all of them failed as
they must in the same run.
