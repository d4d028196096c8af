# SUPPLY NETS
add_global_connection -net VDD_XB -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_XB -ground VSS

# GRID
# Rails on M1 and M2 follow the cell rows. M5 straps run north to south and
# M6 straps east to west, and the M6 straps are the tile's supply pins, where
# the top's M7 straps land.
# Most of the tile's drop lies in the thin rails between M5 straps, and the
# tile has only 0.3% of the supply for it. M5 straps every 2.7 um, not 5.4,
# took the drop of a test load (26 mW, fed from every M6 pin) from 0.78% to
# 0.50%, which leaves the expected peak near 0.2%.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen
