s|u_port/clamp_enable|u_port/clamp_enabled|
