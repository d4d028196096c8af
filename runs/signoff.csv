name,figure,value
pathein_xbar,bench_cycles,1951
pathein_xbar,bench_packets_reply_flits_per_cycle,4.136
pathein_xbar,bench_packets_request_flits_per_cycle,4.19
pathein_xbar,bench_reply_flits_per_cycle,7.128
pathein_xbar,bench_request_flits_per_cycle,7.171
pathein_xbar,bench_window_end_ns,1597.1
pathein_xbar,bench_window_start_ns,346.1
pathein_xbar,cell_area_um2,6693.4
pathein_xbar,core_area_um2,75294.7
pathein_xbar,die_area_um2,81591.5
pathein_xbar,excepted_endpoints,540
pathein_xbar,exceptions,19
pathein_xbar,hold_slack_ns,0.009424
pathein_xbar,max_delays_ns,1.1333
pathein_xbar,own_power_mw,29.7564
pathein_xbar,period_ns,0.8333
pathein_xbar,power_mw,172.751
pathein_xbar,setup_slack_ns,0.005505
pathein_xbar,synth_cells,27528
pathein_xbar,timed_endpoints,75452
pathein_xbar,wire_length_um,693019
pathein_xbar_claim,bench_cycles,1951
pathein_xbar_claim,bench_packets_reply_flits_per_cycle,4.077
pathein_xbar_claim,bench_packets_request_flits_per_cycle,4.089
pathein_xbar_claim,bench_reply_flits_per_cycle,7.128
pathein_xbar_claim,bench_request_flits_per_cycle,7.171
pathein_xbar_claim,bench_window_end_ns,1597.1
pathein_xbar_claim,bench_window_start_ns,346.1
pathein_xbar_claim,cell_area_um2,6828.79
pathein_xbar_claim,core_area_um2,75294.7
pathein_xbar_claim,die_area_um2,81591.5
pathein_xbar_claim,excepted_endpoints,540
pathein_xbar_claim,exceptions,18
pathein_xbar_claim,hold_slack_ns,0.007378
pathein_xbar_claim,max_delays_ns,1.1333
pathein_xbar_claim,period_ns,0.8333
pathein_xbar_claim,power_mw,179.242
pathein_xbar_claim,setup_slack_ns,0.017677
pathein_xbar_claim,synth_cells,27472
pathein_xbar_claim,timed_endpoints,75694
pathein_xbar_claim,wire_length_um,702639
xb_tile,bench_cycles,1951
xb_tile,bench_packets_reply_flits_per_cycle,4.136
xb_tile,bench_packets_request_flits_per_cycle,4.19
xb_tile,bench_reply_flits_per_cycle,7.128
xb_tile,bench_request_flits_per_cycle,7.171
xb_tile,bench_window_end_ns,1597.1
xb_tile,bench_window_start_ns,346.1
xb_tile,cell_area_um2,5187.59
xb_tile,core_area_um2,7440.55
xb_tile,die_area_um2,7883.44
xb_tile,excepted_endpoints,0
xb_tile,exceptions,2
xb_tile,hold_slack_ns,0.010724
xb_tile,period_ns,0.8333
xb_tile,power_mw,17.8744
xb_tile,setup_slack_ns,0.015323
xb_tile,synth_cells,30614
xb_tile,timed_endpoints,19444
xb_tile,wire_length_um,369668
xb_tile_claim,bench_cycles,1951
xb_tile_claim,bench_packets_reply_flits_per_cycle,4.077
xb_tile_claim,bench_packets_request_flits_per_cycle,4.089
xb_tile_claim,bench_reply_flits_per_cycle,7.128
xb_tile_claim,bench_request_flits_per_cycle,7.171
xb_tile_claim,bench_window_end_ns,1597.1
xb_tile_claim,bench_window_start_ns,346.1
xb_tile_claim,cell_area_um2,5180.74
xb_tile_claim,core_area_um2,7440.55
xb_tile_claim,die_area_um2,7883.44
xb_tile_claim,excepted_endpoints,0
xb_tile_claim,exceptions,2
xb_tile_claim,hold_slack_ns,0.010052
xb_tile_claim,period_ns,0.8333
xb_tile_claim,power_mw,18.2954
xb_tile_claim,setup_slack_ns,0.001583
xb_tile_claim,synth_cells,40400
xb_tile_claim,timed_endpoints,19360
xb_tile_claim,wire_length_um,385059
xb_tile_reply,bench_cycles,1951
xb_tile_reply,bench_packets_reply_flits_per_cycle,4.136
xb_tile_reply,bench_packets_request_flits_per_cycle,4.19
xb_tile_reply,bench_reply_flits_per_cycle,7.128
xb_tile_reply,bench_request_flits_per_cycle,7.171
xb_tile_reply,bench_window_end_ns,1597.1
xb_tile_reply,bench_window_start_ns,346.1
xb_tile_reply,cell_area_um2,5187.59
xb_tile_reply,core_area_um2,7440.55
xb_tile_reply,die_area_um2,7883.44
xb_tile_reply,excepted_endpoints,0
xb_tile_reply,exceptions,2
xb_tile_reply,hold_slack_ns,0.010724
xb_tile_reply,period_ns,0.8333
xb_tile_reply,power_mw,17.8744
xb_tile_reply,setup_slack_ns,0.015323
xb_tile_reply,synth_cells,30614
xb_tile_reply,timed_endpoints,19444
xb_tile_reply,wire_length_um,369668
xb_tile_reply_claim,bench_cycles,1951
xb_tile_reply_claim,bench_packets_reply_flits_per_cycle,4.077
xb_tile_reply_claim,bench_packets_request_flits_per_cycle,4.089
xb_tile_reply_claim,bench_reply_flits_per_cycle,7.128
xb_tile_reply_claim,bench_request_flits_per_cycle,7.171
xb_tile_reply_claim,bench_window_end_ns,1597.1
xb_tile_reply_claim,bench_window_start_ns,346.1
xb_tile_reply_claim,cell_area_um2,5180.74
xb_tile_reply_claim,core_area_um2,7440.55
xb_tile_reply_claim,die_area_um2,7883.44
xb_tile_reply_claim,excepted_endpoints,0
xb_tile_reply_claim,exceptions,2
xb_tile_reply_claim,hold_slack_ns,0.010052
xb_tile_reply_claim,period_ns,0.8333
xb_tile_reply_claim,power_mw,18.2954
xb_tile_reply_claim,setup_slack_ns,0.001583
xb_tile_reply_claim,synth_cells,40400
xb_tile_reply_claim,timed_endpoints,19360
xb_tile_reply_claim,wire_length_um,385059
