# Rows are cut inside the macro keep-out, so that no tap, endcap or cell lands
# there. Taps every 25 um leave each cell within 12.5 um of one.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
