# Cell area is cheap against period in both levels, which have room in their
# rows. At the default price the repair after the tile's clock tree stopped at
# -52 ps, at this one at -12 ps for 1% more area.
set_opt_config -area_per_period 20
