# Global route settings

# Reserve lower-layer tracks for pin access
# The macros block met1 to met4, so all signals share the band, the columns
# and the channels. The placer never reads these values, which keeps it from
# inflating cells. The densest multiplier of the FFT overflows by one
# horizontal track with more reserve on met1 or any on met3, and the detailed
# router cleared that spot with no marker. With the clock tree's delay cells
# among its registers it overflowed by one vertical track at 0.3 on met2.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.1

# Pad the tie cells for the repair's legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Drop congestion reports of an earlier run
file delete -force {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
