# Pennon-OFDM layout flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_CONFIG = $(PROJECT_DIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_BUILD)/work/results/sky130hd/pennon_ofdm/base
FLOW_REPORTS = $(FLOW_BUILD)/work/reports/sky130hd/pennon_ofdm/base
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
CONSTRAINTS = $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
MODE_SDC = $(PROJECT_DIR)/constraints/pennon_ofdm_func.sdc \
  $(PROJECT_DIR)/constraints/pennon_ofdm_shift.sdc \
  $(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS = $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/views/$(macro).lib $(FLOW_BUILD)/views/$(macro).lef)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME)
CHECK = SLOW_LIB_FILES="$(SLOW_LIB) $(filter %.lib,$(VIEWS))" CHECK_DIR=$(FLOW_BUILD)/checks \
  $(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/check_design.tcl

# Run a stage only when the content of its inputs changed
# $(1) stage, $(2) input files, $(3) commands
define stage
	@mkdir -p $(FLOW_BUILD)
	@digest=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_BUILD)/$(1).hash ] && [ "$$digest" = "$$(cat $(FLOW_BUILD)/$(1).hash)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(FLOW_BUILD)/$(1).hash; \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$$digest" > $(FLOW_BUILD)/$(1).hash; \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place ci-flow flow-views flow-branches flow-picture

# SRAM views for the flow
# The address and mask pins of the SRAM Liberty carry a 0.04 ns transition
# limit that no driver meets. The copies drop it, and the constraints set the
# design limit. The LEF copies give each input pin a gate area, which the
# kit's LEF leaves out, so that antenna repair sees the macro inputs.
$(FLOW_BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@

flow-views: $(VIEWS)

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(PROJECT_DIR)/tools/tools.mk $(VIEWS)
synth: $(VIEWS)
	$(call stage,synth,$(SYNTH_INPUTS),\
	  mkdir -p $(FLOW_BUILD)/synth $(FLOW_RESULTS) && \
	  env NUM_CORES=8 DESIGN_NAME=pennon_ofdm PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(SLOW_LIB) $(filter %.lib,$(VIEWS))" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    ADDITIONAL_LEFS="$(filter %.lef,$(VIEWS))" \
	  $(SYNTH_CMD) $(FLOW_BUILD)/synth/pennon_ofdm.v $(FLOW_BUILD)/synth \
	    $(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc $(RTL_FILES) \
	    > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1; }; \
	  cp $(FLOW_BUILD)/synth/pennon_ofdm.v $(FLOW_RESULTS)/1_2_yosys.v && \
	  echo "source $(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  grep -v '^type' $(FLOW_BUILD)/synth/synth_cells.txt)

# Floorplan, macros, pins, taps and power grid
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.hash $(FLOW_CONFIG) $(PROJECT_DIR)/flow/floorplan.tcl \
  $(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/flow/pdn.tcl $(PROJECT_DIR)/flow/hooks/tapcell.tcl \
  $(PROJECT_DIR)/flow/hooks/post_pdn.tcl $(PROJECT_DIR)/flow/scan_replace.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-1_synth do-floorplan && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb && \
	  cp $(FLOW_RESULTS)/2_floorplan.def $(FLOW_BUILD)/floorplan.def)

# Global and detailed placement
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.hash $(FLOW_CONFIG) $(PROJECT_DIR)/flow/scan_stitch.tcl \
  $(PROJECT_DIR)/flow/hooks/pre_detail_place.tcl $(PROJECT_DIR)/flow/hooks/post_detail_place.tcl
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),\
	  $(ORFS) do-place && \
	  cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/place.odb && \
	  cp $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/place.def && \
	  cat $(FLOW_REPORTS)/3_place_worst.rpt $(FLOW_REPORTS)/3_place_ends.rpt)

# CI: synthesis through placement, then the design checks
# Legal placement is needed for the halo and grid checks, and detailed
# placement adds well under a minute to global placement.
ci-flow: place
	@mkdir -p $(FLOW_BUILD)/checks
	@status=0; \
	CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SDC= CHECK_GRID=1 $(CHECK) \
	  > $(FLOW_BUILD)/checks/layout.log 2>&1 || status=1; \
	grep '^check:' $(FLOW_BUILD)/checks/layout.log; \
	for sdc in $(MODE_SDC); do \
	  log=$(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log; \
	  CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SDC=$$sdc CHECK_GRID=0 $(CHECK) > $$log 2>&1 || status=1; \
	  grep '^check:' $$log; \
	  if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $$log; then \
	    echo "check: $$(basename $$sdc .sdc) names objects that do not exist: FAIL"; status=1; \
	  fi; \
	done; \
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def \
	  --config $(FLOW_CONFIG) || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; else echo "ci-flow: pass"; fi; \
	exit $$status

# Flip-flops on each clock branch
flow-branches: floorplan
	BRANCH_DB=$(FLOW_BUILD)/floorplan.odb $(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/report_branches.tcl \
	  | grep '^branch'

# Picture of the placed layout
flow-picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE=$(PROJECT_DIR)/runs/pennon_ofdm_placed.png \
	  ADDITIONAL_LEFS="$(filter %.lef,$(VIEWS))" \
	  $(PICTURE_TOOL) -exit -no_init $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Scan shift through every chain of the placed block
scan-shift: place
	python3 $(PROJECT_DIR)/scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/place.odb \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt --build $(FLOW_BUILD)/scan_shift
