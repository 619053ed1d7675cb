# Trial metal-only change: a spare inverter pair in three nets
#
# The pairs change no function. Each moves the data input of one register
# onto the two inverters of the nearest spare cluster, at the west edge, in
# the middle and at the east side of the core. The nets and moved pins carry
# register names, which synthesis keeps, but the clusters were chosen on one
# layout and must be checked again on another.
#
#   spare INSTANCE ...             spares that the patch uses
#   net NAME ...                   new nets
#   split NET NEW_NET LOAD ...     move loads (INSTANCE/PIN, or all) to a new net
#   connect INSTANCE/PIN NET       take a spare's pin off its tie and join it to NET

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

# Upper channel tracker's held estimate, cluster 102
spare spare_102_inv_0 spare_102_inv_1
split u_chan_upper.u_tracker.held_h_i\[1\] eco_trial_east_out u_chan_upper.u_tracker.old_h_i\[1\]$_DFFE_PP_/D
net eco_trial_east_mid
connect spare_102_inv_0/A u_chan_upper.u_tracker.held_h_i\[1\]
connect spare_102_inv_0/Y eco_trial_east_mid
connect spare_102_inv_1/A eco_trial_east_mid
connect spare_102_inv_1/Y eco_trial_east_out
