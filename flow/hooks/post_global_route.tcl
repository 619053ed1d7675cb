# Antenna repair and the gate to detailed routing

# Repair antennas with a margin
# The SRAM input pins carry gate area only in the flow's copies of their
# LEFs, and a margin keeps detailed routing from breaking the rule again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS_DIR)/5_grt_worst.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_grt_worst.rpt
report_tns >> $::env(REPORTS_DIR)/5_grt_worst.rpt
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/5_grt_ends.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $::env(REPORTS_DIR)/5_grt_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_grt_paths.rpt

# Stop before detailed routing on overflow or when setup is far from met
# The last incremental route writes the congestion that is left.
set overflow 0
set congestion_report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion_report]} {
  set congestion [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $congestion]]
  close $congestion
}
puts "route: $overflow overflowing gcell edges after global routing"
if {$overflow > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "route: global routing left $overflow overflowing edges, detailed routing not started"
}
set worst [worst_slack -max]
set gate $::env(ROUTE_GATE_SLACK)
puts [format "route: worst setup slack %.3f ns on global routes, gate %.3f ns" $worst $gate]
if {$worst < $gate} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "route: setup slack $worst ns is below $gate ns, detailed routing not started"
}
