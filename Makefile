# Rance-EGR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF_CONFIG := signoff/rance_egr.toml
UNIT_BUILD := build/unit

.PHONY: all ci ci-function ci-early unit fourstate clean

all: ci

include $(wildcard mk/*.mk)

PLACED_ODB = $(FLOW_RESULTS)/$(PLACE_STEP).odb

# function checks of the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# unit testbenches
unit:
	tests/test_unit_runner.sh
	$(PYTHON) scripts/run_unit_tests.py --build $(UNIT_BUILD)

# four-state simulation after reset
fourstate:
	scripts/fourstate.sh

# constraints and taps on the placed database
ci-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/ci-early

ci: ci-function unit fourstate ci-flow ci-early

clean:
	rm -rf build/*
