# Pennon-OFDM build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/pennon_ofdm.toml
BUILD := build

.PHONY: all test unit model ci ci-signoff ci-early signoff help
all: test

help:
	@echo "make ci           everything that continuous integration runs"
	@echo "make test         design and bench sign-off checks"
	@echo "make unit         unit testbenches against the model"
	@echo "make model        model self-test and case regeneration check"
	@echo "make synth | floorplan | place | ci-flow | route | final | views"
	@echo "make signoff      whole sign-off run on the final layout"

# Run the design and bench checks
test:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-test

# Run the unit benches
unit:
	@set -e; for script in scripts/unit_*.py; do echo "== $$script"; $(PYTHON) $$script; done

# Check the model and the committed cases
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/make_cases.py --check

# Run the sign-off checks that need only the sources
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-ci

# Hold the placed design's constraints and taps to the limits
ci-early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff-early

# Run what continuous integration runs
ci: model unit ci-signoff ci-flow ci-equivalence ci-early

# Run the whole sign-off on the final layout
signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/pennon_ofdm

include flow/flow.mk
