# Placed layout picture

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach abstract $::env(ADDITIONAL_LEFS) {
  read_lef $abstract
}
read_def $::env(PICTURE_DEF)

# Draw macros and the cell density without the grid
# Single cells are too small to draw at this scale.
save_image -resolution 5.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
