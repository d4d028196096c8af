# The bumps' feed points come from the floorplan, through scripts/bumps.py.
include = ["signoff/pathein_xbar.limits.toml", "signoff/pathein_xbar_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pathein_xbar/synth.v"
def = "build/pathein_xbar/final.def"
gds = "build/pathein_xbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pathein_xbar_func.sdc"]

[[mode]]
name = "fabric_off"
sdc = ["constraints/pathein_xbar_fabric_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pathein_xbar_shift.sdc"]

[[macro]]
name = "xb_tile"
lef = "build/xb_tile/views/xb_tile.lef"
gds = "build/xb_tile/final.gds"
lib = { slow = "build/xb_tile/views/xb_tile_SS.lib", typical = "build/xb_tile/views/xb_tile_TT.lib", fast = "build/xb_tile/views/xb_tile_FF.lib" }

# The endpoints register the status outputs like the flit ports.
[[timing.port]]
name = "xb_*"
modes = ["func", "fabric_off"]
output_ns = [0.0, 0.375]

# Scan shift runs at 10 ns, and the functional budgets are kept as they are.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into sixteen chains after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["xb_power_good"]
reason = "the board's power-good signal is asynchronous and enters through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "fabric_off"]
reason = "each reset enters through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q", "u_cfg_bridge.acknowledge_q"]
reason = "the APB request and the core side's acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.stage2"]
reason = "the synchronized core reset enters the APB side through a two-flop synchronizer, so the APB slave can answer with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write_q", "u_apb_slave.request_wdata_q", "u_apb_slave.request_addr_q"]
to = ["u_cfg_bridge.command_write", "u_cfg_bridge.command_wdata", "u_cfg_bridge.command_addr"]
reason = "the APB slave holds the access while its request passes the two-flop synchronizer, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.response_error_q", "u_cfg_bridge.response_rdata_q"]
to = ["u_apb_slave.pslverr_q", "u_apb_slave.prdata_q"]
reason = "the core side loads the response only where its acknowledge rises and keeps it, also across a core reset, until the next access, so it is stable while the acknowledge passes the two-flop synchronizer and the APB slave loads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_slave.prdata_q"]
to = ["scan_out"]
reason = "scan_out[79] ends the chain of the APB clock's flops and is read only in shift mode; in functional modes it carries no data"

# Power and drop are taken over the workload run's measured window, where all 32 inputs offer a
# flit in every cycle, and not over its reset, warm-up and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Each tile counts with the power of its own whole run on the same GDS and RTL. Without such a
# run the tiles count with their timing views, which hold no power, and the top's power and drop
# leave out about three quarters of the block's current.
[[goal]]
figure = "macro_power_mw"
min = 120

# BENCH AND POWER GOALS
# Every bench figure stays exactly that of release 1.4's RTL. The block's power is the tile goal
# eight times and the top's own cells at release 1.2's 32.8 mW, which they may not exceed.
[[goal]]
figure = "bench_cycles"
min = 1951
max = 1951

[[goal]]
figure = "bench_request_flits_per_cycle"
min = 7.171
max = 7.171

[[goal]]
figure = "bench_reply_flits_per_cycle"
min = 7.128
max = 7.128

[[goal]]
figure = "bench_packets_request_flits_per_cycle"
min = 4.19
max = 4.19

[[goal]]
figure = "bench_packets_reply_flits_per_cycle"
min = 4.136
max = 4.136

[[goal]]
figure = "power_mw"
max = 164.6

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 32.8
