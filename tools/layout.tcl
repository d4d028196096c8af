# Cell area is cheap against period in both levels, which have room in their
# rows. At the default price the repair after the tile's clock tree stopped at
# -52 ps, at this one at -12 ps for 1% more area.
set_opt_config -area_per_period 20

# Estimates follow the extraction rules, not the platform's layer values. With
# the platform's values the tile read -146 ps at global route and -41 ps once
# extracted, so the repair there spent cells on misses that were not real.
set_extraction_rules_file -flow $::env(RCX_RULES)

# ROUTED REPAIR
# The eco stage's repair. Each round repairs setup, hold and limits on
# extracted wires, routes the changed nets again and is undone if it loses.
proc repair_routed_layout {setup_margin hold_margin top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}
