name,figure,value
pathein_xbar,bench_cycles,1947
pathein_xbar,bench_reply_flits_per_cycle,9.103
pathein_xbar,bench_request_flits_per_cycle,9.022
pathein_xbar,bench_window_end_ns,1597.1
pathein_xbar,bench_window_start_ns,346.1
pathein_xbar,cell_area_um2,7274.37
pathein_xbar,core_area_um2,88363.5
pathein_xbar,die_area_um2,95167.6
pathein_xbar,excepted_endpoints,604
pathein_xbar,exceptions,18
pathein_xbar,hold_slack_ns,-0.047296
pathein_xbar,max_delays_ns,1.1333
pathein_xbar,period_ns,0.8333
pathein_xbar,power_mw,48.4173
pathein_xbar,setup_slack_ns,-0.031768
pathein_xbar,synth_cells,27216
pathein_xbar,timed_endpoints,75310
pathein_xbar,wire_length_um,882081
xb_tile,bench_cycles,1947
xb_tile,bench_reply_flits_per_cycle,9.103
xb_tile,bench_request_flits_per_cycle,9.022
xb_tile,bench_window_end_ns,1597.1
xb_tile,bench_window_start_ns,346.1
xb_tile,cell_area_um2,6097.31
xb_tile,core_area_um2,8841.95
xb_tile,die_area_um2,9324.38
xb_tile,excepted_endpoints,0
xb_tile,exceptions,2
xb_tile,hold_slack_ns,0.013243
xb_tile,period_ns,0.8333
xb_tile,power_mw,21.4711
xb_tile,setup_slack_ns,0.014129
xb_tile,synth_cells,35208
xb_tile,timed_endpoints,21840
xb_tile,wire_length_um,444228
