kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The tile's outline at the specification's starting utilization of 62% at
# DEPTH 3: 157.0 x 50.2 um, 7,883 um2.
[[goal]]
figure = "die_area_um2"
max = 7890
