# The patched design: CTRL.DRAIN and the link-reset mends
# Release 1.1's RTL, bench and models stay as they are. eco/drain.patch is applied to a copy in
# build/drain, which the flow builds and the bench tests. The copy is refreshed by content, so a
# file whose text has not changed keeps its date and ORFS, which follows the RTL by date, keeps its
# results.

DRAIN = build/drain
DRAIN_PATCH = eco/drain.patch
DRAIN_DESIGN = $(DRAIN)/design.json

.PHONY: drain-copy bench-drain model-test-drain model-drain

drain-copy: $(DRAIN_DESIGN)

$(DRAIN_DESIGN): $(DRAIN_PATCH) flow/patch.mk design.json tests/test_model.py $(wildcard rtl/*.sv tb/*.sv model/*.py model/murphi/*)
	rm -rf $(DRAIN).next
	mkdir -p $(DRAIN).next/tests $(DRAIN)
	cp -r rtl tb model design.json $(DRAIN).next/
	cp -r tests/test_model.py tests/cases $(DRAIN).next/tests/
	patch -d $(DRAIN).next -p1 --no-backup-if-mismatch --quiet < $(DRAIN_PATCH)
	rsync -rc --delete $(DRAIN).next/ $(DRAIN)/
	rm -rf $(DRAIN).next

# Bench, coverage and mutants of the patched design, and its models
bench-drain: drain-copy
	$(SIGNOFF) run signoff/wcb_drain.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_drain \
	  -j $(THREADS)

model-test-drain: drain-copy
	$(PYTHON) -m pytest -q $(DRAIN)/tests/test_model.py

model-drain: drain-copy
	$(MAKE) -C $(DRAIN)/model/murphi BUILD=$(CURDIR)/build/murphi_drain
