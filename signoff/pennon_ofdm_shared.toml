# Sign-off settings that the block and its one-engine derivative share

patience = 4

# clk_dec is clk_core divided by two in the chip's clock unit, with rising
# edges aligned at the pins, so the output port's two halves are timed
# together.
related_clocks = [["clk_core", "clk_dec"]]

[files]
synth = "$netlist/pennon_ofdm.v"
def = "$layout/pennon_ofdm.def"
gds = "$layout/pennon_ofdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/pennon_ofdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pennon_ofdm_shift.sdc"]

# Port budgets that the locked limits leave to the implementation
# In shift the functional clock pins are plain inputs behind the root muxes,
# and every port keeps a budget against clk_scan.
[[timing.port]]
name = "clk_core"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "clk_dec"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "clk_fe"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "dec_ready"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# SRAM address and mask pins carry a 0.04 ns transition limit that no cell
# meets; the constraints hold them to the design's transition limit instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask transitions to 0.04 ns, below any driver of the kit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fe_rx.frame_toggle", "u_fe_rx.error_toggle"]
reason = "the front end flips a toggle for each frame taken and each framing error; the core takes each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_rx.frame_data"]
reason = "the frame holding register is loaded before its toggle flips and is read only after the synchronized toggle has changed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clk_rst.u_core_reset.stage1", "u_clk_rst.u_core_reset.stage2", "u_output.u_port_reset.stage1", "u_output.u_port_reset.stage2"]
reason = "the core reset is released through its own synchronizer; the output port catches it on clk_dec in u_port_reset and synchronizes the catch again in u_port_sync, so both halves of the port see it on their clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dec_n"]
to = ["u_output.u_port_reset.stage1", "u_output.u_port_reset.stage2", "u_output.u_dec_reset.stage1", "u_output.u_dec_reset.stage2"]
reason = "the decoder reset holds the output port through the catch u_port_reset and its second synchronizer u_port_sync, and clears the decoder outputs through u_dec_reset, which releases on a clk_dec edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fe_n"]
to = ["u_clk_rst.u_fe_reset.stage1", "u_clk_rst.u_fe_reset.stage2", "u_frame.u_fe_reset_catch.stage1", "u_frame.u_fe_reset_catch.stage2"]
reason = "the front-end reset is released through its own synchronizer, and the core catches it in a chain of its own, synchronized again before use"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The flow's copy adds a gate area to each input pin, so that antenna
# repair and the antenna check see the macro inputs.
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# The flow's copy adds a gate area to each input pin, so that antenna
# repair and the antenna check see the macro inputs.
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[power]
workload = "test=workload"
