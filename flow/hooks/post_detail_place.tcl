# Placed database as DEF, and placed timing

write_def $::env(RESULTS_DIR)/3_place.def

# Report setup at the slow corner, one path for each clock
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/3_place_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/3_place_worst.rpt
report_tns > $::env(REPORTS_DIR)/3_place_tns.rpt
