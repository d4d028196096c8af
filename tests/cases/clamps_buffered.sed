/g_tile_port\[5\]\.u_port\.clamp_out_flit /{
s/\.A(raw_5\[1\])/.A(buffered_5)/
i\
 BUFx2_ASAP7_75t_R port_buffer_5 (.A(raw_5[1]), .Y(buffered_5));
}
