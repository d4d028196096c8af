s|-isolation_signal test_mode |-isolation_signal "g_tile_port\\[$port\\]/u_port/clamp_enable" |
