# Pennon-OFDM build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

# Configuration: the block (default) or CONFIG=pennon_ofdm_one_engine
CONFIG ?= pennon_ofdm
SIGNOFF_CONFIG = signoff/$(CONFIG).toml

.PHONY: all test unit model one-engine gate-check mutant-tests ci ci-signoff ci-early signoff checks handoff help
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
	@echo "make handoff RUN=... COMMIT=...  open the views, write the hand-off figures"

# Run the unit tests written for the bench's surviving mutants on RTL copies
mutant-tests:
	$(PYTHON) scripts/mutant_tests.py --build $(BUILD)/mutant_tests

# Run the design and bench checks
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-test/$(CONFIG)

# Run the unit benches
unit:
	@set -e; for script in scripts/unit_*.py; do echo "== $$script"; $(PYTHON) $$script; done

# Check the model and the committed cases
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/make_cases.py --check

# Run the bench with one FFT engine
one-engine:
	$(PYTHON) scripts/one_engine.py --build $(BUILD)/one_engine

# Run the bench with the root gated clocks forced to the free clock
gate-check:
	$(PYTHON) scripts/gate_check.py --build $(BUILD)/gate_check

# Run the sign-off checks that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/$(CONFIG)

# Hold the placed design's constraints and taps to the limits
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff-early/$(CONFIG)

# Run what continuous integration runs
ci: model unit one-engine gate-check ci-signoff ci-flow ci-equivalence ci-early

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
	$(PYTHON) scripts/xprop_check.py --out $(MEASURE_DIR)/xprop || status=1; \
	$(PYTHON) scripts/idle_power.py --netlist $(LAYOUT)/pennon_ofdm.v \
	  --spef $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  --slow-spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || status=1; \
	exit $$status

# Open the hand-off views and write the figures of the hand-off and
# integration pages, naming the run and its commit
RUN ?=
COMMIT ?=
handoff:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "handoff: give RUN=\"...\" and COMMIT=..."; exit 1; }
	$(PYTHON) scripts/open_views.py
	$(PYTHON) scripts/handoff_figures.py --run "$(RUN)" --commit $(COMMIT)

include flow/flow.mk
