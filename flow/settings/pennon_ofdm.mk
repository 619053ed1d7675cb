# Block pennon_ofdm, two FFT engines

FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
MEASURE_DIR ?= $(PROJECT_DIR)/build/measure
HANDOFF_PAGES = $(PROJECT_DIR)/doc
HANDOFF_LABEL = integration
SYNTH_DEFINES =
DESIGN_FILE = design.json
# Local gates that the gate check judges as root gates
# Without this the check judges a local gate by its SRAM selects alone, and
# the splitters' accumulator and sample gates have none.
GATE_CHECK_FORCE = u_split_lower.u_accumulator_gate u_split_lower.u_sample_gate \
  u_split_upper.u_accumulator_gate u_split_upper.u_sample_gate

# Outline
# Sizes are derived in doc/floorplan.rst.
export DIE_AREA = 0 0 2881.44 1925.76
export CORE_AREA = 14.72 10.88 2866.72 1912.16

# Macro rows, west to east, as unit:memory
export FLOORPLAN_NORTH = u_split_upper:u_buffer u_fft[1]:u_bank0 u_fft[1]:u_bank1 u_chan_upper:u_store
export FLOORPLAN_SOUTH = u_split_lower:u_buffer u_fft[0]:u_bank0 u_fft[0]:u_bank1 u_chan_lower:u_store
export FLOORPLAN_WEST = 280
export FLOORPLAN_CHANNELS = 100 80 80
export FLOORPLAN_NORTH_ROWS = 0
export FLOORPLAN_ROOT_SHIFT =

# Placement
export PLACE_DENSITY = 0.35

# Clock trees
# The channel branch's long wires read about 0.45 ns later on estimated
# wires than on extracted ones, and the padded branches about 0.24 ns. At a
# margin of 0.25 ns a padded branch at the end of a long trunk still landed
# past the channel branch once extracted, so they aim 0.35 ns short of it
# and the channel branch alone sets the insertion delay.
export CTS_BRANCH_MARGIN = 0.35
export CTS_TRUNK_STAGE =
# The channel branch sets the insertion delay. Its gate shared a trunk
# buffer with five other loads once the splitters had four more gates, and
# reached its registers 0.06 ns later, so it has a trunk buffer of its own.
export CTS_TRUNK_ALONE = u_clk_rst.u_gate_channel.u_cell

# Spares
# Mix of one cluster as master:count, the pitch of the grid over all logic
# and of the grid over each unit most likely to change, in um. The plan is
# in doc/floorplan.rst.
export SPARE_CLUSTER = sky130_fd_sc_hd__inv_2:2 sky130_fd_sc_hd__nand2_2:2 sky130_fd_sc_hd__nor2_2:2 \
  sky130_fd_sc_hd__a21oi_2:1 sky130_fd_sc_hd__mux2_2:1 sky130_fd_sc_hd__dfrtp_1:1
export SPARE_PITCH = 180
export SPARE_UNITS = u_split_lower u_split_upper u_chan_lower u_chan_upper u_output u_config
export SPARE_UNIT_PITCH = 400
