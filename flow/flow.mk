# Pennon-OFDM layout flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

# Configuration: the block (default) or CONFIG=pennon_ofdm_one_engine
CONFIG ?= pennon_ofdm
export CONFIG
FLOW_SETTINGS = $(PROJECT_DIR)/flow/settings/$(CONFIG).mk
include $(FLOW_SETTINGS)

FLOW_HOME ?= /opt/orfs/flow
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
SYNTH_INPUTS = $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(PROJECT_DIR)/tools/tools.mk $(VIEWS) $(FLOW_SETTINGS)
synth: $(VIEWS)
	$(call stage,synth,$(SYNTH_INPUTS),\
	  mkdir -p $(FLOW_BUILD)/synth $(FLOW_RESULTS) && \
	  env NUM_CORES=8 DESIGN_NAME=pennon_ofdm PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DEFINES="$(SYNTH_DEFINES)" \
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
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.hash $(FLOW_CONFIG) $(FLOW_SETTINGS) $(PROJECT_DIR)/flow/floorplan.tcl \
  $(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/flow/pdn.tcl $(PROJECT_DIR)/flow/hooks/tapcell.tcl \
  $(PROJECT_DIR)/flow/hooks/post_pdn.tcl $(PROJECT_DIR)/flow/scan_replace.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-1_synth do-floorplan && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb && \
	  cp $(FLOW_RESULTS)/2_floorplan.def $(FLOW_BUILD)/floorplan.def)

# Global and detailed placement
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.hash $(FLOW_CONFIG) $(PROJECT_DIR)/flow/scan_stitch.tcl \
  $(PROJECT_DIR)/flow/hooks/pre_detail_place.tcl $(PROJECT_DIR)/flow/hooks/post_detail_place.tcl \
  $(PROJECT_DIR)/flow/spares.tcl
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
	  --config $(FLOW_CONFIG) --settings $(FLOW_SETTINGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; else echo "ci-flow: pass"; fi; \
	exit $$status

# Flip-flops on each clock branch
flow-branches: floorplan
	BRANCH_DB=$(FLOW_BUILD)/floorplan.odb $(OPENROAD_EXE) -exit $(PROJECT_DIR)/flow/report_branches.tcl \
	  | grep '^branch'

# Picture of the placed layout
flow-picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE=$(PROJECT_DIR)/runs/$(CONFIG)_placed.png \
	  ADDITIONAL_LEFS="$(filter %.lef,$(VIEWS))" \
	  $(PICTURE_TOOL) -exit -no_init $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Scan shift through every chain of the placed block
scan-shift: place
	python3 $(PROJECT_DIR)/scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/place.odb \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt --build $(FLOW_BUILD)/scan_shift

.PHONY: cts route final views eco

# Clock trees, repair behind them and detailed placement
CTS_INPUTS = $(FLOW_BUILD)/place.hash $(FLOW_CONFIG) $(PROJECT_DIR)/flow/cts.tcl \
  $(PROJECT_DIR)/flow/hooks/post_cts.tcl $(CONSTRAINTS) $(PROJECT_DIR)/tools/tools.mk
cts: place
	$(call stage,cts,$(CTS_INPUTS),\
	  $(ORFS) do-cts && \
	  cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb && \
	  cp $(FLOW_RESULTS)/4_cts.def $(FLOW_BUILD)/cts.def && \
	  cat $(FLOW_REPORTS)/4_cts_worst.rpt)

# Global route, antenna repair, then detailed route and filler cells
# The global route hook stops the stage when setup is far from met, so that
# detailed routing never starts on a layout that needs another placement.
ROUTE_INPUTS = $(FLOW_BUILD)/cts.hash $(PROJECT_DIR)/flow/hooks/pre_global_route.tcl \
  $(PROJECT_DIR)/flow/hooks/post_global_route.tcl
route: cts
	$(call stage,route,$(ROUTE_INPUTS),\
	  $(ORFS) do-5_1_grt && \
	  cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb && \
	  cat $(FLOW_REPORTS)/5_grt_worst.rpt && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/route.odb)

# Fill, final database, netlist, GDS and picture
# The GDS gets the SRAM layouts merged in, and the block's pin shapes are
# copied to drawn metal so that wires of the next level reach them.
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_INPUTS = $(FLOW_BUILD)/route.hash $(PROJECT_DIR)/flow/gds_pins.py $(PROJECT_DIR)/flow/picture.tcl
final: route
	$(call stage,final,$(FINAL_INPUTS),\
	  $(ORFS) do-finish && \
	  $(ORFS) do-gds && \
	  mkdir -p $(FINAL_DIR) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(FINAL_DIR)/pennon_ofdm.odb && \
	  cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/pennon_ofdm.def && \
	  cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/pennon_ofdm.v && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_DIR)/pennon_ofdm_flow.sdc && \
	  python3 $(PROJECT_DIR)/flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/pennon_ofdm.gds && \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/pennon_ofdm.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE=$(PROJECT_DIR)/runs/$(CONFIG)_routed.png ADDITIONAL_LEFS="$(filter %.lef,$(VIEWS))" \
	    $(PICTURE_TOOL) -exit -no_init $(PROJECT_DIR)/flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1)

# ECO round on the routed database
# It repairs what extraction still shows failing, routes the change and
# streams the layout again, and runs even when nothing needs repair. The
# list of spares is then written from its DEF, and the round fails when a
# cluster is short of its plan or a spare is in use. The list is committed
# as doc/spares_$(CONFIG).csv.
SPARE_LIST = $(PROJECT_DIR)/doc/spares_$(CONFIG).csv
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SRAM_LIBS = $(filter %.lib,$(VIEWS))
ECO_RESULTS = $(FLOW_BUILD)/work/results/sky130hd/pennon_ofdm/eco
ECO_DIR = $(FLOW_BUILD)/eco
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN ?= 0.0
eco: final
	$(call stage,eco,$(FLOW_BUILD)/final.hash $(PROJECT_DIR)/flow/eco.tcl,\
	  mkdir -p $(ECO_DIR) && \
	  ECO_DB=$(FINAL_DIR)/pennon_ofdm.odb ECO_RESULTS=$(ECO_RESULTS) ECO_RC_RULES=$(RC_RULES) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FLOW_SDC_FILE=$(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	  FAST_LIB_FILES="$(dir $(SLOW_LIB))sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(OPENROAD_EXE) -exit -threads 8 $(PROJECT_DIR)/flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	  grep '^eco:' $(ECO_DIR)/eco.log && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report && \
	  $(ORFS) FLOW_VARIANT=eco do-gds && \
	  cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/pennon_ofdm.def && \
	  cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/pennon_ofdm.v && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/pennon_ofdm.odb && \
	  python3 $(PROJECT_DIR)/flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/pennon_ofdm.gds)
	python3 $(PROJECT_DIR)/scripts/spare_list.py --def $(ECO_DIR)/pennon_ofdm.def --settings $(FLOW_SETTINGS) \
	  --out $(ECO_DIR)/pennon_ofdm_spares.csv --unused > $(ECO_DIR)/spare_list.log || { cat $(ECO_DIR)/spare_list.log; exit 1; }
	grep -v '^spare_list:  ' $(ECO_DIR)/spare_list.log
	cp $(ECO_DIR)/pennon_ofdm_spares.csv $(SPARE_LIST)
	python3 $(PROJECT_DIR)/scripts/spare_picture.py --def $(ECO_DIR)/pennon_ofdm.def \
	  --spares $(SPARE_LIST) --lef $(filter %.lef,$(VIEWS)) --out $(PROJECT_DIR)/runs/$(CONFIG)_spares.png

# Hand-off views: abstract, timing model and parasitics per corner,
# constraints per mode, netlist and GDS
# They are written from the ECO round's database, the one that sign-off
# judges. Each corner runs in a session of its own, so that no view takes
# another corner's delays. Extraction uses the PDK's rules for each
# corner.
VIEW_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
# $(1) view folder, $(2) database, $(3) threads
view_run = VIEW_DIR=$(1) VIEW_DB=$(2) DESIGN_NAME=pennon_ofdm \
  $(OPENROAD_EXE) -exit -threads $(3) $(PROJECT_DIR)/flow/views.tcl
define view_sessions
sed '/set_driving_cell/d' $(PROJECT_DIR)/constraints/pennon_ofdm_func.sdc > $(1)/model.sdc && \
  for entry in $(VIEW_CORNERS); do \
    corner=$${entry%%:*}; \
    abstract=$$([ $$corner = tt_025C_1v80 ] && echo 1); \
    VIEW_CORNER=$$corner VIEW_RC_RULES=$(RC_RULES).$${entry##*:}.calibre VIEW_SDC=$(1)/model.sdc \
    VIEW_LIBS="$(dir $(SLOW_LIB))sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" VIEW_ABSTRACT=$$abstract \
      $(call view_run,$(1),$(2),$(3)) > $(1)/$$corner.log 2>&1 || { tail -20 $(1)/$$corner.log; exit 1; }; \
    grep '^views:' $(1)/$$corner.log; \
  done && \
  for mode in func shift; do \
    VIEW_MODE=$$mode VIEW_SDC=$(PROJECT_DIR)/constraints/pennon_ofdm_$$mode.sdc VIEW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
    VIEW_SPEF=$(1)/pennon_ofdm_ss_100C_1v60.spef \
      $(call view_run,$(1),$(2),$(3)) > $(1)/$$mode.log 2>&1 || { tail -20 $(1)/$$mode.log; exit 1; }; \
    grep '^views:' $(1)/$$mode.log; \
  done
endef
views: eco
	$(call stage,views,$(FLOW_BUILD)/eco.hash $(PROJECT_DIR)/flow/views.tcl $(MODE_SDC),\
	  $(call view_sessions,$(FLOW_BUILD)/views,$(ECO_DIR)/pennon_ofdm.odb,8) && \
	  cp $(ECO_DIR)/pennon_ofdm.gds $(ECO_DIR)/pennon_ofdm_spares.csv $(FLOW_BUILD)/views/)

# Metal-only change of a routed database
# PATCH names the spares and the connections (doc/eco.rst). START is the
# database to change, by default this build's ECO round, which stays as it
# is. The changed layout, its final report, GDS, views and list of spares go
# to a variant of their own. METAL_ECO_ALLOW_CELLS=1 lets a patch add cells, which changes
# the base layers and fails the frozen sign-off.
.PHONY: metal-eco
PATCH ?=
START ?= $(ECO_DIR)/pennon_ofdm.odb
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_ALLOW_CELLS ?= 0
METAL_ECO_THREADS ?= 4
METAL_ECO_DIR = $(FLOW_BUILD)/$(METAL_ECO_VARIANT)
METAL_ECO_RESULTS = $(FLOW_BUILD)/work/results/sky130hd/pennon_ofdm/$(METAL_ECO_VARIANT)
METAL_ECO_INPUTS = $(abspath $(START)) $(abspath $(PATCH)) $(PROJECT_DIR)/flow/metal_eco.tcl \
  $(PROJECT_DIR)/flow/metal_eco_patch.tcl $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/scripts/spare_list.py
metal-eco: $(VIEWS)
	@[ -n "$(PATCH)" ] && [ -f "$(PATCH)" ] || { echo "metal-eco: give PATCH=FILE, for example eco/trial.patch"; exit 1; }
	@[ -f "$(START)" ] || { echo "metal-eco: no start database $(START)"; exit 1; }
	$(call stage,$(METAL_ECO_VARIANT),$(METAL_ECO_INPUTS),\
	  rm -rf $(METAL_ECO_DIR) $(METAL_ECO_RESULTS) && mkdir -p $(METAL_ECO_DIR)/views && \
	  METAL_ECO_START=$(abspath $(START)) METAL_ECO_PATCH=$(abspath $(PATCH)) METAL_ECO_RESULTS=$(METAL_ECO_RESULTS) \
	  METAL_ECO_ALLOW_CELLS=$(METAL_ECO_ALLOW_CELLS) METAL_ECO_RC_RULES=$(RC_RULES) \
	  FLOW_SDC_FILE=$(PROJECT_DIR)/constraints/pennon_ofdm_flow.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	  FAST_LIB_FILES="$(dir $(SLOW_LIB))sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(OPENROAD_EXE) -exit -threads $(METAL_ECO_THREADS) $(PROJECT_DIR)/flow/metal_eco.tcl \
	    > $(METAL_ECO_DIR)/metal_eco.log 2>&1 || { grep '^metal_eco:' $(METAL_ECO_DIR)/metal_eco.log; tail -5 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }; \
	  grep '^metal_eco:' $(METAL_ECO_DIR)/metal_eco.log && \
	  $(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(METAL_ECO_THREADS) do-6_report && \
	  $(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(METAL_ECO_THREADS) do-gds && \
	  cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_DIR)/pennon_ofdm.def && \
	  cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_DIR)/pennon_ofdm.v && \
	  cp $(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO_DIR)/pennon_ofdm.odb && \
	  python3 $(PROJECT_DIR)/flow/gds_pins.py $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_DIR)/pennon_ofdm.gds && \
	  $(call view_sessions,$(METAL_ECO_DIR)/views,$(METAL_ECO_DIR)/pennon_ofdm.odb,$(METAL_ECO_THREADS)) && \
	  cp $(METAL_ECO_DIR)/pennon_ofdm.gds $(METAL_ECO_DIR)/views/ && \
	  python3 $(PROJECT_DIR)/scripts/spare_list.py --def $(METAL_ECO_DIR)/pennon_ofdm.def --settings $(FLOW_SETTINGS) \
	    --out $(METAL_ECO_DIR)/views/pennon_ofdm_spares.csv > $(METAL_ECO_DIR)/spare_list.log || { cat $(METAL_ECO_DIR)/spare_list.log; exit 1; }; \
	  { grep 'no longer tied' $(METAL_ECO_DIR)/spare_list.log || echo "metal-eco: no spare in use"; })

# Resynthesis of the RTL with a functional change
# RTL_PATCH, as git diff writes it from the project root, is applied to a
# copy of rtl/, which the synthesis step then reads in a build of its own.
# The release's RTL stays as it is. A metal-only change of that fix is
# proved equal to the netlist in $(ECO_SYNTH_BUILD)/synth.
.PHONY: eco-synth
RTL_PATCH ?=
ECO_SYNTH_BUILD = $(FLOW_BUILD)/eco_synth
eco-synth:
	@[ -n "$(RTL_PATCH)" ] && [ -f "$(RTL_PATCH)" ] || { echo "eco-synth: give RTL_PATCH=FILE, for example eco/NAME.rtl.patch"; exit 1; }
	rm -rf $(ECO_SYNTH_BUILD)/source && mkdir -p $(ECO_SYNTH_BUILD)/source
	cp -r $(PROJECT_DIR)/rtl $(ECO_SYNTH_BUILD)/source/
	patch -d $(ECO_SYNTH_BUILD)/source -p1 --no-backup-if-mismatch < $(RTL_PATCH)
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk synth FLOW_BUILD=$(ECO_SYNTH_BUILD) \
	  RTL_FILES='$$(sort $$(wildcard $(ECO_SYNTH_BUILD)/source/rtl/*.sv))'
