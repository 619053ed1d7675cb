# Trial metal-only change: a spare inverter pair in three nets
#
# The pairs change no function. Each moves one load of a net with setup and
# hold to spare onto the two inverters of the nearest spare cluster, at the
# west edge, in the middle and at the east edge of the core.
#
#   spare INSTANCE ...             spares that the patch uses
#   net NAME ...                   new nets
#   split NET NEW_NET LOAD ...     move loads (INSTANCE/PIN, or all) to a new net
#   connect INSTANCE/PIN NET       take a spare's pin off its tie and join it to NET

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

# Output FIFO read mux, cluster 59
spare spare_59_inv_0 spare_59_inv_1
split u_output.u_fifo._0215_ eco_trial_east_out u_output.u_fifo._0734_/B
net eco_trial_east_mid
connect spare_59_inv_0/A u_output.u_fifo._0215_
connect spare_59_inv_0/Y eco_trial_east_mid
connect spare_59_inv_1/A eco_trial_east_mid
connect spare_59_inv_1/Y eco_trial_east_out
