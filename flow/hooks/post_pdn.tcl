# Floorplan database as DEF

write_def $::env(RESULTS_DIR)/2_floorplan.def
