# Pennon-OFDM layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Configuration: the block or its one-engine derivative
CONFIG ?= pennon_ofdm
include $(PROJECT_DIR)/flow/settings/$(CONFIG).mk

VIEWS_DIR = $(FLOW_BUILD)/views
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Design
export DESIGN_NAME = pennon_ofdm
export DESIGN_NICKNAME = pennon_ofdm
export PLATFORM = sky130hd
export WORK_HOME = $(FLOW_BUILD)/work
export NUM_CORES = 8

# Constraints and corners
export SDC_FILE = $(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export HOLD_SLACK_MARGIN = 0.1

# Macro views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Floorplan
# The outline and the macro rows are in the configuration's settings. The
# macro and pin script runs as the footprint step, right after the rows and
# tracks exist, so that the stock pin placer leaves the pins alone.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/hooks/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export POST_PDN_TCL = $(PROJECT_DIR)/flow/hooks/post_pdn.tcl

# Scan
# Flops become scan flops once the floorplan exists, and are stitched by
# location after the first global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/pre_detail_place.tcl
# Spare cells join after the repair that follows global placement, once the
# chains are stitched, so that no chain takes a spare flip-flop. Detailed
# placement legalizes them with the rest.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/post_detail_place.tcl

# Clock tree
# flow/cts.tcl builds every clock tree in cells, and the tree builder only
# keeps it (CTS_TOOL_ARGS). Timing repair waits for the hook, which reads
# the constraints again once the tree gives the mean clock arrival.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -apply_ndr none $(CTS_TOOL_ARGS)

# Global route
# The antenna repair runs in the hook with a ratio margin.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing starts only within this much of setup at the slow corner.
export ROUTE_GATE_SLACK = -0.25

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64
