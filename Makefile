# Pennon-OFDM build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/pennon_ofdm.toml
BUILD := build

.PHONY: all test bench unit model cases-check ci signoff help
all: test

help:
	@echo "make test         design and bench sign-off checks (the CI test command)"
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

-include flow/flow.mk
