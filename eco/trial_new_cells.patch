# Trial patch with new cells in place of the east spares
#
# The same change as trial.patch, but the east pair is two new inverters
# placed beside the load instead of the spares of cluster 59. A metal-only
# change cannot take them: the stage refuses this patch, and with
# METAL_ECO_ALLOW_CELLS=1 the frozen sign-off fails on the base layers.

# Correlator delay line, cluster 44
spare spare_44_inv_0 spare_44_inv_1
split u_correlator.u_line.line\[10\]\[49\] eco_trial_west_out u_correlator.u_line.line\[11\]\[49\]$_DFF_PP0_/D
net eco_trial_west_mid
connect spare_44_inv_0/A u_correlator.u_line.line\[10\]\[49\]
connect spare_44_inv_0/Y eco_trial_west_mid
connect spare_44_inv_1/A eco_trial_west_mid
connect spare_44_inv_1/Y eco_trial_west_out

# Canceller multiplier, cluster 50
spare spare_50_inv_0 spare_50_inv_1
split u_canceller.u_multiplier._0682_ eco_trial_middle_out u_canceller.u_multiplier._1647_/A
net eco_trial_middle_mid
connect spare_50_inv_0/A u_canceller.u_multiplier._0682_
connect spare_50_inv_0/Y eco_trial_middle_mid
connect spare_50_inv_1/A eco_trial_middle_mid
connect spare_50_inv_1/Y eco_trial_middle_out

# Output FIFO read mux, two new cells
add eco_bad_inv_0 sky130_fd_sc_hd__inv_2 near u_output.u_fifo._0734_
add eco_bad_inv_1 sky130_fd_sc_hd__inv_2 near u_output.u_fifo._0734_
split u_output.u_fifo._0215_ eco_trial_east_out u_output.u_fifo._0734_/B
net eco_trial_east_mid
connect eco_bad_inv_0/A u_output.u_fifo._0215_
connect eco_bad_inv_0/Y eco_trial_east_mid
connect eco_bad_inv_1/A eco_trial_east_mid
connect eco_bad_inv_1/Y eco_trial_east_out
