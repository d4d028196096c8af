Own checks on the top with early ingress clocks
===============================================

The project's own checks, run with ``make THREADS=4 equiv-ci measure-ci
netsim-ci`` on the top of ce5eb3f and ee7b7cf (early ingress clocks, flow
placement of 9f806cb, 8 threads) and the tile of record (flow of 9f806cb,
4 threads), from the RTL of 279ae1e. The run took 3.6 minutes, because the
tile's results were still current.

==========================================  ==============================  ========
Check                                       Figure                          Result
==========================================  ==============================  ========
Flat setup, func, SS                        +6.9 ps (inside the tiles)      pass
Flat hold, func, FF                         +8.4 ps                         pass
Flat core_clk insertion, skew, SS           421.6 ps, 71.7 ps (650, 120)    pass
Flat core_clk insertion, skew, FF           299.2 ps, 64.4 ps (650, 120)    pass
Flat apb_clk insertion, skew, SS            153.9 ps, 4.9 ps                pass
Flat apb_clk insertion, skew, FF            102.8 ps, 5.9 ps                pass
SLVT share of the block's cells             18.4% (at most 32%)             pass
Router violations, tile and top             0, 0                            pass
Unconstrained endpoints, SDC errors         0, 0 at both levels             pass
Tile setup SS, hold FF (flow)               0.0 ps, +12.8 ps                pass
Top setup SS, hold FF (flow)                +14.2 ps, +9.5 ps               pass
Equivalence, tile and top final netlists    proved (scan_en = 0)            pass
Scan shift, tile                            8 chains of 563 and 564 flops   pass
Scan shift, top                             80 ports, chains 80 to 692      pass
Power bench, three power-ups                1,219 cycles, 768 packets,      pass
                                            no unknown output or register
Power bench, two unexpected losses          965 cycles, 915 packets, only   pass
                                            the stated window unknown
Clamp check, final top                      5,072 of 5,072 tile outputs     pass
Reset check, final top                      no control output unknown       pass
==========================================  ==============================  ========

The flat skew rose from 46.9 ps to 71.7 ps at SS, because the ingress
registers are now built 35 ps ahead of the mean on purpose. The worst flat
setup path lies inside every tile, from an input buffer's head index to the
allocator's age comparison. Every self-test failed on its bad
input in the same run.
