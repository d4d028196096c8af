kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "fabric_off"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "fabric_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "cl_*"
modes = ["func", "fabric_off"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "sl_*"
modes = ["func", "fabric_off"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "apb_p*"
modes = ["func", "fabric_off"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The block is built at DEPTH 3, the depth whose placed size comes nearest the
# specification's 330,000 cells. The specification asks 40% of peak at DEPTH 3
# (6.4 flits a cycle in each network) and 55% at DEPTH 8 (8.8); the bench's
# workload run on the built design is held to the first here, and the project's
# own run on a DEPTH 8 build to the second.
[[goal]]
figure = "bench_request_flits_per_cycle"
min = 6.4

[[goal]]
figure = "bench_reply_flits_per_cycle"
min = 6.4

# The same target on the block's own traffic, packets of 1 to 3 flits with
# uniform lengths and destinations (the bench's packets run): a workload of
# single flits carries no data flit.
[[goal]]
figure = "bench_packets_request_flits_per_cycle"
min = 6.4

[[goal]]
figure = "bench_packets_reply_flits_per_cycle"
min = 6.4

# The outline at the specification's starting utilization of 62%, from both
# synthesized netlists at DEPTH 3: 349.8 x 233.3 um at 1.5:1, 81,592 um2.
[[goal]]
figure = "die_area_um2"
max = 81600
