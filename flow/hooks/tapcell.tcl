# Taps and macro halos

# Cut the rows around each macro, then tap what remains
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
