# Block pennon_ofdm, two FFT engines

FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
MEASURE_DIR ?= $(PROJECT_DIR)/build/measure
HANDOFF_PAGES = $(PROJECT_DIR)/doc
HANDOFF_LABEL = integration
SYNTH_DEFINES =
DESIGN_FILE = design.json
GATE_CHECK_FORCE =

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
export CTS_BRANCH_MARGIN = 0.1
export CTS_TRUNK_STAGE =
