# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACES

set core [at_mean_arrival core_clk]

# Cluster ports
set cluster_in [get_ports {cl_req_valid[*] cl_req_flit[*] cl_rsp_credit[*]}]
set cluster_out [get_ports {cl_req_credit[*] cl_rsp_valid[*] cl_rsp_flit[*]}]
set_input_delay {*}$core -max 375 $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max 375 $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# Slice ports
set slice_in [get_ports {sl_rsp_valid[*] sl_rsp_flit[*] sl_req_credit[*]}]
set slice_out [get_ports {sl_rsp_credit[*] sl_req_valid[*] sl_req_flit[*]}]
set_input_delay {*}$core -max 330 $slice_in
set_input_delay {*}$core -min 0 $slice_in
set_output_delay {*}$core -max 330 $slice_out
set_output_delay {*}$core -min 0 $slice_out

# Fabric status
# The endpoints sample the status outputs in registers like the flit ports, so they get the
# cluster budget of 375 ps. Nothing outside needs them sooner because the endpoints are
# allowed four cycles to react to them.
set status_out [get_ports {xb_ready xb_rsp_ready xb_link_rst xb_off_ready}]
set_output_delay {*}$core -max 375 $status_out
set_output_delay {*}$core -min 0 $status_out

# APB CLOCK INTERFACE

set apb [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# ASYNCHRONOUS INPUTS

# Power good and both resets are asynchronous and each enters through its own two-flop
# synchronizer, so only the wire to the first stage needs a bound. A third of a core cycle
# keeps that flop near its pin.
set asynchronous_in [get_ports {xb_power_good core_rst_n apb_rst_n}]
set_max_delay 300 -ignore_clock_latency -from $asynchronous_in

# A synchronizer's first stage has no hold relation to an asynchronous input.
set_false_path -hold -from $asynchronous_in

# CLOCK CROSSINGS

# The APB handshake crosses both ways through two-flop synchronizers, and the address, data,
# write and read data are held stable while the request or acknowledge passes two stages.
# Each crossing path is bounded to one core cycle, shorter than the two-stage delay of
# either side, so the held word has settled when the synchronized strobe samples it.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Hold between unrelated clocks has no meaning, and the bounds above stay in force.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
