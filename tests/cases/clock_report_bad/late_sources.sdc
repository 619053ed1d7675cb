# Clock sources late beyond the limits

# Delay clk_fe past its insertion limit, and clk_dec past the core/decoder skew limit
set_clock_latency -source 3.2 [get_clocks clk_fe]
set_clock_latency -source 1.5 [get_clocks clk_dec]
