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

# SECOND-STAGE TILE CLOCKS
# The link stages that feed the second-stage tiles sit on the top's deepest clock leaves, up to
# 55 ps after the mean arrival at SS, and their paths into the tile inputs read -4.2 ps at
# sign-off, 6 to 14 ps worse than the repair's own extraction shows, while the same tiles kept
# 73 ps of setup on their outputs and 94 ps of hold on their inputs. Each second-stage tile's
# clock passes two buffers more, which moves about 20 ps of that margin to the input paths. One
# buffer gained only 1 ps at sign-off.
if {$::env(LEVEL) eq "top"} {
    set delayed 0
    foreach pin [get_pins {u_req_s2_*/clk u_rsp_s2_*/clk}] {
        foreach step {1 2} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name tile_clock_delay \
                -net_name tile_clock_delay
            incr delayed
        }
    }
    puts "buffers added to the second-stage tile clocks: $delayed"
    detailed_placement
}

# REPAIR ON THE ROUTED DATABASE
# Rounds of repair on extracted wires, each routed again and kept only if it
# gains. Setup and hold keep margins in hand, set by level, for sign-off's own
# reading and for the flat timing of the whole block.
repair_routed_layout $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(TOP_ROUTING_LAYER)

write_db $results/eco.odb
