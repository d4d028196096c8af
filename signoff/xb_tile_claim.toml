# The claim ECO on the released tile. Its design file names the patched copy of the RTL and
# bench that make writes, and the released routed database is the start of the frozen checks.
# In the block the tile is fed only where the top's M7 straps land on its M6 pins.
include = ["signoff/xb_tile.limits.toml", "signoff/xb_tile_sources.toml"]
design = "build/eco_claim/xb_tile.json"
patience = 2

[files]
synth = "build/eco_claim/edit/edited.v"
def = "build/eco_claim/tile/final.def"
gds = "build/eco_claim/tile/final.gds"

# The released routed tile, before fill, is the start. Only the claim logic's gates change: new
# and resized cells are placed into the free sites, every other cell stays where it was.
[frozen]
start = "build/eco_claim/start/xb_tile_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer7533"]
reason = "rebuffer7533 inverted locked[3] for one claim gate alone, whose input the ECO ties to its value at locked = 0, so it drove nothing and was removed"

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

# The ECO's own goals. The edit's counts were set by its first run and are held from then on.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 1
max = 1

[[goal]]
figure = "cells_resized"
min = 64
max = 64

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
max = 377

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

# Throughput of the claim run's 1 to 3 flit packets, held within 1% of the ECO's first whole run
# (4.089 and 4.077 flits a cycle). make eco-claim-throughput holds the mean of four longer runs to
# release 1.1's.
[[goal]]
figure = "bench_packets_request_flits_per_cycle"
min = 4.048

[[goal]]
figure = "bench_packets_reply_flits_per_cycle"
min = 4.036
