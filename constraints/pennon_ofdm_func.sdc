# Pennon-OFDM functional mode

# Clocks
create_clock -name clk_core -period 12.215 [get_ports clk_core]
create_clock -name clk_dec -period 24.43 -waveform {0 12.215} [get_ports clk_dec]
create_clock -name clk_fe -period 83.96 [get_ports clk_fe]

set_clock_uncertainty -setup 0.367 [get_clocks clk_core]
set_clock_uncertainty -setup 0.733 [get_clocks clk_dec]
set_clock_uncertainty -setup 2.519 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dec clk_fe}]

# Mode
# Exception: test_mode selects clk_scan at the three root muxes and bypasses
# the reset synchronizers. It is tied low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Exception: scan_en holds the root gates open and selects the scan inputs.
# It is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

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
# no driver in the library meets. The layout uses views without it, and every
# pin is held to this design limit instead.
set_max_transition 1.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {dec_data[*] dec_valid dec_last scan_out[*]}]

# Front end on clk_fe, timed at the pin
set_input_delay -clock clk_fe -min 0.5 [get_ports {fe_data[*] fe_strobe}]
set_input_delay -clock clk_fe -max 30.0 [get_ports {fe_data[*] fe_strobe}]

# Decoder stream on clk_dec, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dec]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_input_delay {*}$outside -max 12.0 [get_ports dec_ready]
set_output_delay {*}$outside -min -0.3 [get_ports {dec_data[*] dec_valid dec_last}]
set_output_delay {*}$outside -max 11.0 [get_ports {dec_data[*] dec_valid dec_last}]

# Scan chains, idle in this mode, from the core clock's mean arrival
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2.4 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2.4 [get_ports {scan_out[*]}]
# Exception: the first chain begins in the clk_fe tree, which has no relation
# with clk_core. The scan inputs matter only while shifting, and carry hold
# delay for the scan tree, so one shift period of clk_scan bounds them here.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {scan_in[*]}] -to [get_clocks clk_fe]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_fe]

# Front-end crossing
# Exception: the frame holding register is loaded with the toggle and is read
# only after the toggle has passed a two-stage synchronizer, at least two core
# edges later. One core period therefore bounds both the frame bits and the
# toggle, whatever the phase of clk_fe.
set_max_delay -ignore_clock_latency 12.215 -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Exception: no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Resets
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_dec 0.0 [get_ports rst_dec_n]
set_input_delay -clock clk_fe 0.0 [get_ports rst_fe_n]
# Exception: each reset is asserted asynchronously and released through a
# synchronizer of its domain, so only the wire to the synchronizers and the
# asynchronous flags is bounded. One core period keeps assertion inside a
# cycle in every domain.
set_max_delay -ignore_clock_latency 12.215 -from [get_ports {rst_core_n rst_dec_n rst_fe_n}]
# Exception: release is resolved by the synchronizers, so no removal check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_fe_n}]
