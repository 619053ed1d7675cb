# Pennon-OFDM build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

# Configuration: the block (default) or CONFIG=pennon_ofdm_one_engine
CONFIG ?= pennon_ofdm
SIGNOFF_CONFIG = signoff/$(CONFIG).toml

.PHONY: spare-list-bad all test unit model one-engine gate-check mutant-tests ci ci-signoff ci-early ci-derivative signoff checks handoff compare-def compare-release help
all: test

help:
	@echo "make ci           everything that continuous integration runs"
	@echo "make test         design and bench sign-off checks"
	@echo "make unit         unit testbenches against the model"
	@echo "make model        model self-test and case regeneration check"
	@echo "make one-engine   bench runs with one FFT engine in the simulator"
	@echo "make gate-check   bench runs with the root gates bypassed, checking that no closed edge was needed"
	@echo "make mutant-tests unit tests on RTL copies that carry the bench's surviving mutants"
	@echo "make synth | floorplan | place | ci-flow | cts | route | final | views | eco"
	@echo "make signoff      rebuild through the ECO, whole sign-off, then the own checks"
	@echo "make checks       the own checks on the layout after the ECO"
	@echo "make reset-report the reset trees of the layout after the ECO, with recovery and removal"
	@echo "make metal-eco PATCH=FILE  metal-only change of the routed layout on spares (doc/eco.rst)"
	@echo "make spare-list-bad  the spare list failing on a layout without one spare"
	@echo "make handoff RUN=... COMMIT=...  open the views, write the hand-off figures"
	@echo "make compare-def REFERENCE=DEF  compare the routed layout with a reference DEF"
	@echo "make compare-release RELEASE=v1.2  build a release's layout and compare the current one with it"
	@echo "make ci-derivative  the derivative's bench runs, flow through placement and early sign-off"
	@echo "Add CONFIG=pennon_ofdm_one_engine to a flow, sign-off or check target for the one-engine derivative."

# Run the unit tests written for the bench's surviving mutants on RTL copies
mutant-tests:
	$(PYTHON) scripts/mutant_tests.py --build $(BUILD)/mutant_tests

# Run the design and bench checks
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-test/$(CONFIG)

# Run the unit benches under BUILD, leaving no Python bytecode in the checkout
unit:
	@set -e; for script in scripts/unit_*.py; do name=$${script#scripts/unit_}; name=$${name%.py}; \
	  echo "== $$script"; PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $$script --build $(BUILD)/unit/$$name; done

# Check the model and the committed cases
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/make_cases.py --check

# Run the bench with one FFT engine
one-engine:
	$(PYTHON) scripts/one_engine.py --build $(BUILD)/one_engine

# Run the bench with the root gated clocks forced to the free clock
gate-check:
	$(PYTHON) scripts/gate_check.py --design $(DESIGN_FILE) --build $(BUILD)/$(CONFIG)/gate_check --jobs 3 \
	  $(addprefix --force ,$(GATE_CHECK_FORCE))

# Run the sign-off checks that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/$(CONFIG)

# Hold the placed design's constraints and taps to the limits
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff-early/$(CONFIG)

# Run the derivative's bench runs, its flow through placement and the early
# sign-off on its placed layout
ci-derivative:
	$(MAKE) --no-print-directory test ci-flow ci-early CONFIG=pennon_ofdm_one_engine

# Run what continuous integration runs
ci: model unit one-engine gate-check ci-signoff ci-flow ci-equivalence ci-early ci-derivative

# Rebuild the layout through the ECO, run the whole sign-off, then the
# project's own checks of the targets that sign-off does not measure
SIGNOFF_OUT = $(BUILD)/signoff/$(CONFIG)
LAYOUT = $(FLOW_BUILD)/eco
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=
signoff: eco views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Run the project's own checks on the layout after the ECO
checks:
	@status=0; \
	$(PYTHON) scripts/check_routed.py --def $(LAYOUT)/pennon_ofdm.def || status=1; \
	$(PYTHON) scripts/clock_report.py --def $(LAYOUT)/pennon_ofdm.def \
	  --spef '$(SIGNOFF_OUT)/parasitics/{corner}.spef' --out $(MEASURE_DIR)/clock || status=1; \
	mkdir -p $(MEASURE_DIR); \
	$(PYTHON) scripts/hold_buffers.py --def $(LAYOUT)/pennon_ofdm.def --signoff $(SIGNOFF_OUT) \
	  --logs $(FLOW_BUILD)/work/logs/sky130hd/pennon_ofdm/base \
	  | tee $(MEASURE_DIR)/hold_buffers.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(LAYOUT)/pennon_ofdm.v \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt --build $(MEASURE_DIR)/scan_shift_final || status=1; \
	$(PYTHON) scripts/xprop_check.py --out $(MEASURE_DIR)/xprop $(addprefix --define ,$(SYNTH_DEFINES)) || status=1; \
	$(PYTHON) scripts/idle_power.py --netlist $(LAYOUT)/pennon_ofdm.v --design $(DESIGN_FILE) \
	  --out $(MEASURE_DIR)/power --spef $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  --slow-spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || status=1; \
	exit $$status

# Measure the reset trees of the layout after the ECO, from each reset
# synchronizer to the asynchronous pins, with recovery and removal at every
# corner in both modes
.PHONY: reset-report
reset-report:
	$(PYTHON) scripts/reset_report.py --def $(LAYOUT)/pennon_ofdm.def \
	  --spef '$(SIGNOFF_OUT)/parasitics/{corner}.spef' --flow $(FLOW_BUILD) --out $(MEASURE_DIR)/reset

# Show the spare list failing on a layout that lost one spare
# The bad layout is the routed DEF with one spare inverter taken out.
spare-list-bad:
	@mkdir -p $(MEASURE_DIR)/spare_list_bad
	grep -v '^ *- spare_5_inv_0 ' $(LAYOUT)/pennon_ofdm.def > $(MEASURE_DIR)/spare_list_bad/pennon_ofdm.def
	@if $(PYTHON) scripts/spare_list.py --def $(MEASURE_DIR)/spare_list_bad/pennon_ofdm.def --settings $(FLOW_SETTINGS) \
	  --out $(MEASURE_DIR)/spare_list_bad/spares.csv --unused > $(MEASURE_DIR)/spare_list_bad/spare_list.log 2>&1; then \
	  echo "spare-list-bad: the spare list passed a layout without spare_5_inv_0: FAIL"; exit 1; \
	else \
	  grep -i 'fail\|short\|holds' $(MEASURE_DIR)/spare_list_bad/spare_list.log | head -3; \
	  echo "spare-list-bad: the spare list failed on the bad layout: pass"; \
	fi

# Compare the routed layout with a reference DEF, cell by cell and net by net
REFERENCE ?=
CANDIDATE ?= $(LAYOUT)/pennon_ofdm.def
compare-def:
	@[ -n "$(REFERENCE)" ] || { echo "compare-def: give REFERENCE=DEF, for example a release's routed DEF"; exit 1; }
	$(PYTHON) scripts/compare_def.py $(REFERENCE) $(CANDIDATE)

# Build a tagged release's layout in a folder of its own and compare this
# configuration's routed layout with it, cell by cell and net by net
RELEASE ?= v1.2
RELEASE_DIR = $(abspath $(BUILD))/release/$(RELEASE)
compare-release: eco
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/source
	git archive $(RELEASE) | tar -x -C $(RELEASE_DIR)/source
	$(MAKE) --no-print-directory -C $(RELEASE_DIR)/source eco FLOW_BUILD=$(RELEASE_DIR)/flow \
	  > $(RELEASE_DIR)/flow.log 2>&1 || { tail -20 $(RELEASE_DIR)/flow.log; exit 1; }
	$(PYTHON) scripts/compare_def.py $(RELEASE_DIR)/flow/eco/pennon_ofdm.def $(LAYOUT)/pennon_ofdm.def

# Open the hand-off views and write the figures of the hand-off and
# integration pages, naming the run and its commit
RUN ?=
COMMIT ?=
handoff:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "handoff: give RUN=\"...\" and COMMIT=..."; exit 1; }
	$(PYTHON) scripts/open_views.py --views $(FLOW_BUILD)/views --out $(MEASURE_DIR)/views
	$(PYTHON) scripts/handoff_figures.py --run "$(RUN)" --commit $(COMMIT) --signoff $(SIGNOFF_OUT) \
	  --measure $(MEASURE_DIR) --views $(FLOW_BUILD)/views --chains $(FLOW_REPORTS)/scan_chains.rpt \
	  --out $(HANDOFF_PAGES) --label $(HANDOFF_LABEL)

include flow/flow.mk
