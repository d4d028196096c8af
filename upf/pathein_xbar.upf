# POWER DOMAINS

create_power_domain PD_TOP -include_scope
create_power_domain PD_TILE -elements {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1 u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1}

# SUPPLIES

# VDD stays on. VDD_XB is switched outside the chip, and the board removes it only after
# xb_off_ready rises. VSS is shared.
create_supply_port VDD
create_supply_port VDD_XB
create_supply_port VSS

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_XB -domain PD_TILE
create_supply_net VSS -domain PD_TILE -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_XB -ports VDD_XB
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_XB -primary_ground_net VSS

# POWER STATES

add_port_state VDD -state {ON 0.63}
add_port_state VDD_XB -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst pathein_xbar_pst -supplies {VDD VDD_XB VSS}
add_pst_state RUN -pst pathein_xbar_pst -state {ON ON GND}
add_pst_state FABRIC_OFF -pst pathein_xbar_pst -state {ON OFF GND}

# ISOLATION

# Every tile output is clamped to 0 in the top on VDD. The clamps stand in the RTL as AND
# cells of xb_clamp. The data, credit and register bus outputs of each tile are enabled by
# its own tile port's clamp enable, which is low while the fabric is off. The scan outputs
# are enabled by test_mode alone, so they are 0 in every functional mode.
foreach {tile port} {
    u_req_s1_0 0 u_req_s1_1 1 u_req_s2_0 2 u_req_s2_1 3
    u_rsp_s1_0 4 u_rsp_s1_1 5 u_rsp_s2_0 6 u_rsp_s2_1 7
} {
    set_isolation iso_$tile -domain PD_TILE \
        -elements [list $tile/out_valid $tile/out_flit $tile/in_credit $tile/cfg_rdata $tile/cfg_ack $tile/idle] \
        -applies_to outputs -clamp_value 0 \
        -isolation_power_net VDD -isolation_ground_net VSS \
        -isolation_signal "g_tile_port\[$port\]/u_port/clamp_enable" -isolation_sense low \
        -location parent

    set_isolation iso_${tile}_scan -domain PD_TILE \
        -elements [list $tile/scan_out] \
        -applies_to outputs -clamp_value 0 \
        -isolation_power_net VDD -isolation_ground_net VSS \
        -isolation_signal test_mode -isolation_sense low \
        -location parent
}
