# Bridge wcb: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test bench model-test cases model flow-ci early check-floorplan signoff clean

all: test

# Continuous integration
# The patched design's bench (release 1.2) runs beside the frozen design's.
test: flow-ci bench bench-drain model-test model-test-drain early check-floorplan

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/make_cases.py

bench:
	$(SIGNOFF) run signoff/wcb.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

model:
	$(MAKE) -C model/murphi

include flow/flow.mk
include flow/eco.mk

early: place
	$(SIGNOFF) run signoff/wcb.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# Sign-off: release 1.1 rebuilt to GDS and the DRAIN ECO on its database, then for each the whole
# signoff run in both modes and the project's own checks. Every part always runs.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	$(SIGNOFF) run signoff/wcb.toml --out build/signoff/wcb -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory signoff-drain || status=1; exit $$status

clean:
	rm -rf build/*
