# Trial patch with new cells in place of the east spares
#
# The same change as trial.patch, but the east pair is two new inverters
# placed beside the load instead of the spares of cluster 102. A metal-only
# change cannot take them: the stage refuses this patch, and with
# METAL_ECO_ALLOW_CELLS=1 the frozen sign-off fails on the base layers.

# Correlator delay line, cluster 44
spare spare_44_inv_0 spare_44_inv_1
split u_correlator.u_line.line\[9\]\[49\] eco_trial_west_out u_correlator.u_line.line\[10\]\[49\]$_DFF_PP0_/D
net eco_trial_west_mid
connect spare_44_inv_0/A u_correlator.u_line.line\[9\]\[49\]
connect spare_44_inv_0/Y eco_trial_west_mid
connect spare_44_inv_1/A eco_trial_west_mid
connect spare_44_inv_1/Y eco_trial_west_out

# Front-end receiver shift register, cluster 37
spare spare_37_inv_0 spare_37_inv_1
split u_fe_rx.shift_data\[8\] eco_trial_middle_out u_fe_rx.shift_data\[12\]$_DFF_P_/D
net eco_trial_middle_mid
connect spare_37_inv_0/A u_fe_rx.shift_data\[8\]
connect spare_37_inv_0/Y eco_trial_middle_mid
connect spare_37_inv_1/A eco_trial_middle_mid
connect spare_37_inv_1/Y eco_trial_middle_out

# Upper channel tracker's held estimate, two new cells
add eco_bad_inv_0 sky130_fd_sc_hd__inv_2 near u_chan_upper.u_tracker.old_h_i\[1\]$_DFFE_PP_
add eco_bad_inv_1 sky130_fd_sc_hd__inv_2 near u_chan_upper.u_tracker.old_h_i\[1\]$_DFFE_PP_
split u_chan_upper.u_tracker.held_h_i\[1\] eco_trial_east_out u_chan_upper.u_tracker.old_h_i\[1\]$_DFFE_PP_/D
net eco_trial_east_mid
connect eco_bad_inv_0/A u_chan_upper.u_tracker.held_h_i\[1\]
connect eco_bad_inv_0/Y eco_trial_east_mid
connect eco_bad_inv_1/A eco_trial_east_mid
connect eco_bad_inv_1/Y eco_trial_east_out
