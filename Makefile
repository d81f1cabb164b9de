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
# signoff run in both modes and the project's own checks. Every part runs whatever another gives:
# the frozen design's run and checks beside the ECO, and the ECO's run after the frozen design's,
# since each renews its own rows of runs/signoff.csv with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = build/signoff/status

.PHONY: signoff-all signoff-wcb-run signoff-drain-run

signoff: final
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -o final -k -j3 signoff-all; status=$$?; \
	for name in wcb wcb_drain; do test "$$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null)" = 0 || status=1; done; \
	exit $$status

signoff-all: signoff-wcb-run signoff-scripts signoff-drain-run signoff-scripts-drain

signoff-wcb-run:
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/wcb.toml --out build/signoff/wcb -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/wcb

clean:
	rm -rf build/*
