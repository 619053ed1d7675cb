# Root gate that passes no clock

# Cut the canceller gate's clock arc, so that its branch keeps its clock input and loses every sink
set_disable_timing -from CLK -to GCLK [get_cells u_clk_rst.u_gate_canceller.u_cell]
