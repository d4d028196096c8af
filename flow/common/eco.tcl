source flow/$::env(LEVEL)/load_corners.tcl
read_db $results/routed.odb
source $::env(SET_RC_TCL)
set_cell_choice

# EXTRACTED TIMING
# The constraints follow the extraction, so that the port budgets count from
# the register that is nearest the mean arrival on the routed clock wires. A
# short that the router left stops no extraction: it is in the router's report
# and the repair routes its nets again.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $results/routed.spef
read_extracted $results/routed.spef
read_constraints
read_extracted $results/routed.spef
source $::env(LAYOUT_SETTINGS)

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PORT BUFFERS
source flow/common/ports.tcl
if {[buffer_bare_inputs BUFx4f_ASAP7_75t_SL]} {
    detailed_placement
}
keep_port_nets 20

# REPAIR ON THE ROUTED DATABASE
# Rounds of repair on extracted wires, each routed again and kept only if it
# gains. Setup and hold keep margins in hand, set by level, for sign-off's own
# reading and for the flat timing of the whole block.
repair_routed_layout $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(TOP_ROUTING_LAYER)

write_db $results/eco.odb
