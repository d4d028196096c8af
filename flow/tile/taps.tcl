# TAP CELLS
# Taps stand 25 um apart, as in the kit's own platform, and the tap cell also
# serves as the end cap of every row.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
