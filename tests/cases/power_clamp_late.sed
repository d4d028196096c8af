s/wire clamp_enable = (clamps_open & power_good) | test_mode;/wire clamp_enable = clamps_open | test_mode;/
