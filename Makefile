# Bridge wcb: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all test bench model-test cases model flow-ci early check-floorplan signoff clean

all: test

# Continuous integration
# The patched design's bench runs beside the frozen design's, and the flow builds the patched design.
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
include flow/patch.mk

early: place
	$(SIGNOFF) run signoff/wcb_drain.toml --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# Sign-off: the whole signoff run in both modes at every corner, and the project's own checks, side
# by side on the final database. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = build/signoff/status

.PHONY: signoff-all signoff-run

signoff: eco
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -o final -o eco -k -j2 signoff-all; status=$$?; \
	test "$$(cat $(SIGNOFF_STATUS)/wcb_drain 2>/dev/null)" = 0 || status=1; \
	exit $$status

signoff-all: signoff-run signoff-scripts

signoff-run:
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/wcb_drain.toml --out build/signoff/wcb_drain -j $(THREADS) $(SIGNOFF_ARGS); \
	echo $$? > $(SIGNOFF_STATUS)/wcb_drain

clean:
	rm -rf build/*
