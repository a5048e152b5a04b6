# ==============================================================================
# tapcell.tcl    Well taps, end caps and row keep-outs
# ==============================================================================

# Rows stop short of every macro by the row halo (0.81 um, 15 sites, across
# and 1.08 um, 4 rows, upright). Taps stand 25 um apart in a checkerboard, and
# each row piece beside a macro gets its own end caps, which are tap cells
# too, so no cell is more than 30 um from a tap on either well.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
