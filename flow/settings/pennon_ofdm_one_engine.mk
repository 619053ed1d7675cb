# One-engine derivative of pennon_ofdm

FLOW_BUILD ?= $(PROJECT_DIR)/build/pennon_ofdm_one_engine/flow
MEASURE_DIR ?= $(PROJECT_DIR)/build/pennon_ofdm_one_engine/measure
HANDOFF_PAGES = $(PROJECT_DIR)/doc/one_engine
HANDOFF_LABEL = one-engine
SYNTH_DEFINES = PENNON_FFT_ENGINES=1
DESIGN_FILE = design_one_engine.json
# Local gates that the gate check judges as root gates
# Without this the check judges a local gate by its SRAM selects alone, and
# the splitters' accumulator and sample gates have none.
GATE_CHECK_FORCE = u_split_upper.u_gate u_split_upper.g_hold.u_queue_gate \
  u_split_upper.u_accumulator_gate u_split_upper.u_sample_gate \
  u_split_lower.u_accumulator_gate u_split_lower.u_sample_gate

# Outline
# Sizes are derived in doc/floorplan.rst.
export DIE_AREA = 0 0 2644.54 1768.00
export CORE_AREA = 14.72 10.88 2629.82 1754.40

# Macro rows, west to east, as unit:memory
# The engine's banks stand side by side in the south row, and both channel
# stores share the north row.
export FLOORPLAN_NORTH = u_split_upper:u_buffer u_chan_upper:u_store u_chan_lower:u_store
export FLOORPLAN_SOUTH = u_split_lower:u_buffer u_fft[0]:u_bank0 u_fft[0]:u_bank1
export FLOORPLAN_WEST = 380
export FLOORPLAN_CHANNELS = 100 80
# Rows above the north row take the buffers of the upper buffer's port 1,
# which the engine reads and whose pins face north
export FLOORPLAN_NORTH_ROWS = 6
export FLOORPLAN_ROOT_SHIFT =

# Placement
# The band holds 7% more cell area per free um2 than the block's, and at
# 0.35 single gcells in the channel units and the engine's multiplier
# reached their global-route capacity.
export PLACE_DENSITY = 0.30

# Clock trees
# The channel branch's long wires read about 0.14 ns later on estimated
# wires than on extracted ones, against the padded branches, so those aim
# 0.2 ns short of it.
export CTS_BRANCH_MARGIN = 0.2
# The channel units lie in the east half, about 770 um east of the centre,
# so their gate drives a trunk stage that carries the wire to them.
export CTS_TRUNK_STAGE = u_clk_rst.u_gate_channel.u_cell
export CTS_TRUNK_ALONE =

# Spares
# Mix of one cluster as master:count, the pitch of the grid over all logic
# and of the grid over each unit most likely to change, in um. The plan is
# in doc/floorplan.rst.
export SPARE_CLUSTER = sky130_fd_sc_hd__inv_2:2 sky130_fd_sc_hd__nand2_2:2 sky130_fd_sc_hd__nor2_2:2 \
  sky130_fd_sc_hd__a21oi_2:1 sky130_fd_sc_hd__mux2_2:1 sky130_fd_sc_hd__dfrtp_1:1
export SPARE_PITCH = 180
export SPARE_UNITS = u_split_lower u_split_upper u_chan_lower u_chan_upper u_output u_config
export SPARE_UNIT_PITCH = 400
