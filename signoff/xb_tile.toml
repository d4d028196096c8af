# In the block the tile is fed only where the top's M7 straps land on its M6 pins, at the points
# that scripts/bumps.py takes from the top floorplan.
include = ["signoff/xb_tile.limits.toml", "signoff/xb_tile_sources.toml"]
design = "designs/xb_tile.json"
patience = 2

[files]
synth = "build/xb_tile/synth.v"
def = "build/xb_tile/final.def"
gds = "build/xb_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xb_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# The top places its link and edge registers beside the tile pins, so each
# data port gets 120 ps of the cycle on the outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.12]
output_ns = [0.0, 0.12]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable tile register has 24 bits, and the top passes the whole APB word"

# Power and drop are taken over the workload run's measured window, where all 32 inputs offer a
# flit in every cycle. The top counts each tile with this figure.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# BENCH AND POWER GOALS
# Every bench figure stays exactly that of release 1.4's RTL, so that any change of what a
# register holds is seen. The workload's power is held 10% below release 1.2's 18.30 mW.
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
max = 16.47
