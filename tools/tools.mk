# Tools for each step

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl
# Arguments: netlist, report folder, constraints, RTL sources
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Placement and routing, through the flow's OpenROAD interface
ROUTER = laypnr
export OPENROAD_EXE := $(shell command -v $(ROUTER))

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# Pictures and sign-off stay with the open tools
PICTURE_TOOL = openroad

# Equivalence of the placed netlist with the RTL
.PHONY: ci-equivalence
ci-equivalence: place
	FLOW_BUILD=$(FLOW_BUILD) SYNTH_DEFINES="$(SYNTH_DEFINES)" $(PROJECT_DIR)/tools/equivalence.sh $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/equivalence

# Clock tree options of the router's own
# flow/cts.tcl builds the trees in cells, and -keep_tree has the tree
# builder keep them as they stand, with no skew bound for repair to chase.
export CTS_TOOL_ARGS = -keep_tree
