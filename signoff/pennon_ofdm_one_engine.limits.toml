# Pennon-OFDM specification limits for the one-engine derivative of the block
# pennon_ofdm: FFT_ENGINES = 1, six SRAM macros, its own outline

kind = "block"
kit = "sky130hd"

# ceiling, twice the planned size: 38,000 placed cells scaled by the
# one-engine synthesis (50,129 of 55,370 cells), about 34,400
cells = 68800

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro power assumed for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5

# periods at or under 81.86, 40.93, 11.91 and 25 MHz; hold 50 ps, setup 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.215
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 24.43
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 83.96
uncertainty_ns = [0.05, 2.519]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# front end, forwarded clock, timed at the pin
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.5, 30.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"

# decoder stream on clk_dec
[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.0, 12.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [-0.3, 11.0]
against = "mean"
load_ff = 15

# worst symbol of the workload, one FFT engine
[[goal]]
figure = "bench_decision_latency_cycles"
max = 7000

# outline at 45% utilization, estimated before layout: 0.722 mm2 of cells
# and taps (the two-engine routed 0.775 mm2 scaled by the one-engine
# synthesis), six macros 1.332 mm2, a 3:2 core of 4.564 mm2, the two-engine
# die margin (2.3%), and 2% for the estimate
[[goal]]
figure = "die_area_um2"
max = 4770000
