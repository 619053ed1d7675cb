# Pennon-OFDM scan shift mode

# Clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Mode
# Exception: test_mode high drives every tree from clk_scan through the root
# muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Exception: scan_en high opens the root gates and selects the scan inputs of
# every scan flip-flop.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Electrical limits
# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that
# no driver in the library meets. Every pin is held to this design limit.
set_max_transition 1.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {dec_data[*] dec_valid dec_last scan_out[*]}]

# Ports on clk_scan, from the scan clock's mean arrival
# Every port counts from the mean arrival of the scan clock at the registers,
# as the port budgets do, because a budget at the pin would ask for a hold
# delay as long as the whole scan tree on every input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]

# Functional ports, held steady by the tester while it shifts
# They get the scan budget so that no path from or to them is left untimed.
set functional_inputs [get_ports {clk_core clk_dec clk_fe fe_data[*] fe_strobe dec_ready}]
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_input_delay {*}$outside -max 8.0 $functional_inputs
set_output_delay {*}$outside -min 0.0 [get_ports {dec_data[*] dec_valid dec_last}]
set_output_delay {*}$outside -max 8.0 [get_ports {dec_data[*] dec_valid dec_last}]

# Resets
set_input_delay -clock clk_scan 0.0 [get_ports {rst_core_n rst_dec_n rst_fe_n}]
# Exception: with the synchronizers bypassed each reset reaches the
# asynchronous pins of its domain directly. The tester releases it at least
# half a shift cycle before the next edge, so that bound is set.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_dec_n rst_fe_n}]
# Exception: resets do not change while the chains shift, so no removal check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_fe_n}]
