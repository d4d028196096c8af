# The claim ECO at the top: release 1.1's own layout with the ECO tile's GDS, views and run, and
# the patched copy of the RTL and bench that make writes. The bumps' feed points are release 1.1's.
include = ["signoff/pathein_xbar.limits.toml", "signoff/pathein_xbar_sources.toml"]
design = "build/eco_claim/design.json"
patience = 3

[files]
synth = "build/pathein_xbar/synth.v"
def = "build/eco_claim/top/final.def"
gds = "build/eco_claim/top/final.gds"

# The top's own layout is release 1.1's, whole: its final layout is the release's file. Only the
# tile's GDS, views and run change. The final layout itself cannot be the start, so the start is
# the released routed top before fill, and the fill cells that the release's final stage laid are
# listed.
[frozen]
start = "build/eco_claim/start/pathein_xbar_routed.def"
except = ["FILLER_*"]
reason = "the start is release 1.1's routed top before fill, and these are the filler cells of release 1.1's own final stage, in its final layout"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
lef = "build/eco_claim/tile/views/xb_tile.lef"
gds = "build/eco_claim/tile/final.gds"
lib = { slow = "build/eco_claim/tile/views/xb_tile_SS.lib", typical = "build/eco_claim/tile/views/xb_tile_TT.lib", fast = "build/eco_claim/tile/views/xb_tile_FF.lib" }
report = "build/signoff/xb_tile_claim/report.json"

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
reason = "the core side holds the response while its acknowledge passes the two-flop synchronizer, and the APB slave loads it on the synchronized acknowledge"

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

# The ECO's own goals at the top: none of its own cells or wires changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Throughput of the claim run's 1 to 3 flit packets, held within 1% of the ECO's first whole run
# (4.089 and 4.077 flits a cycle). make eco-claim-throughput holds the mean of four longer runs to
# release 1.1's.
[[goal]]
figure = "bench_packets_request_flits_per_cycle"
min = 4.048

[[goal]]
figure = "bench_packets_reply_flits_per_cycle"
min = 4.036
