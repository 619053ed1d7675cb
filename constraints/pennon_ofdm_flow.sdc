# Pennon-OFDM layout constraints

# Functional mode
source [file join [file dirname [info script]] pennon_ofdm_func.sdc]

# Free the test controls
# The layout times both modes at once, so that shift paths between trees of
# unequal depth get hold repair. Sign-off holds each mode by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
# Exception: clk_scan and the functional clocks meet only at the root muxes,
# which pass one of them at a time.
set_clock_groups -logically_exclusive -group clk_scan -group {clk_core clk_dec clk_fe}

# Scan ports on clk_scan, from its mean arrival as in the shift mode
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_outside -max 8.0 -add_delay [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 8.0 -add_delay [get_ports {scan_out[*]}]

# Scan paths between asynchronous trees
# Exception: no functional path runs from clk_core to clk_fe or between clk_fe
# and clk_dec. The scan chains join these trees through lockup latches, which
# shift on clk_scan alone, so their edges have no relation here.
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -from [get_clocks clk_fe] -to [get_clocks clk_dec]
set_false_path -from [get_clocks clk_dec] -to [get_clocks clk_fe]
