# Release 1.2: CTRL.DRAIN as an ECO on release 1.1's routed database
# The frozen design's RTL, bench, models and flow stay as release 1.1 has them. eco/drain.patch is
# applied to a copy in build/drain, which gives the netlist that the ECO is proved against and the
# bench that tests it.

DRAIN = build/drain
DRAIN_PATCH = eco/drain.patch
DRAIN_RESULTS = $(FLOW_WORK)/results/asap7/wcb/drain
DRAIN_LOGS = $(FLOW_WORK)/logs/asap7/wcb/drain
DRAIN_ORFS = $(ORFS) FLOW_VARIANT=drain

.PHONY: drain-copy drain-synth eco bench-drain model-test-drain model-drain signoff-scripts-drain views-drain

# Patched copy
drain-copy: $(DRAIN)/design.json

$(DRAIN)/design.json: $(DRAIN_PATCH) flow/eco.mk design.json tests/test_model.py $(wildcard rtl/*.sv tb/*.sv model/*.py model/murphi/*)
	rm -rf $(DRAIN)
	mkdir -p $(DRAIN)
	mkdir -p $(DRAIN)/tests
	cp -r rtl tb model design.json $(DRAIN)/
	cp -r tests/test_model.py tests/cases $(DRAIN)/tests/
	patch -d $(DRAIN) -p1 --no-backup-if-mismatch --quiet < $(DRAIN_PATCH)

# Synthesis of the patched RTL, with the frozen design's script and settings
DRAIN_FILES = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DRAIN)/design.json"))["files"]))' 2>/dev/null))

# The equivalence check pairs registers by name, and Yosys numbers its unnamed wires afresh in each
# run, so a number that names a register in release 1.1's netlist can name another one here. The
# netlist that the check reads has its unnamed wires renumbered apart from release 1.1's.
drain-synth: drain-copy
	$(DRAIN_ORFS) VERILOG_FILES="$(DRAIN_FILES)" $(DRAIN_RESULTS)/1_2_yosys.v
	perl -pe 's/(?<![\w\$$\\.\[])_(\d+)_(?![\w\$$])/_patched$$1_/g' $(DRAIN_RESULTS)/1_2_yosys.v \
	  > $(DRAIN_RESULTS)/1_2_yosys_distinct.v

# The ECO stage
# eco_drain.tcl edits and places on release 1.1's final database and routes the changed nets
# globally, and eco_route.py fills and routes them in detail. The base flow's final stage, with its
# timing swaps and extraction, and the GDS follow.
eco: final drain-synth $(DRAIN_RESULTS)/6_final.gds

$(DRAIN_RESULTS)/6_final.gds: flow/scripts/eco_drain.tcl flow/scripts/eco_route.py $(DRAIN)/design.json \
  $(wildcard $(FLOW_RESULTS)/6_final.odb $(DRAIN_RESULTS)/1_2_yosys.v) | final drain-synth
	mkdir -p $(DRAIN_RESULTS) $(DRAIN_LOGS)
	$(DRAIN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_drain.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  WCB_ECO_START=$(FLOW_RESULTS)/6_final.odb WCB_ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  WCB_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef WCB_ECO_CHAINS=$(FLOW_RESULTS)/4_scan_chains.json
	$(DRAIN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.py RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(FLOW_RESULTS)/6_final.sdc $(DRAIN_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(DRAIN_RESULTS)/6_final.sdc
	$(DRAIN_ORFS) do-6_report do-gds

# Bench, coverage and mutants of the patched design, and its models
bench-drain: drain-copy
	$(SIGNOFF) run signoff/wcb_drain.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_drain \
	  -j $(THREADS)

model-test-drain: drain-copy
	$(PYTHON) -m pytest -q $(DRAIN)/tests/test_model.py

model-drain: drain-copy
	$(MAKE) -C $(DRAIN)/model/murphi BUILD=$(CURDIR)/build/murphi_drain

# The project's own checks on the ECO's database
# The tree's estimate is left out: the ECO builds no tree, and release 1.1's tree database is
# checked under wcb.
DRAIN_OWN_CHECKS = $(CURDIR)/build/signoff/own_drain
DRAIN_SAIF = $(CURDIR)/build/bench_netlist_drain_workload.saif

signoff-scripts-drain: OWN_CHECKS = $(DRAIN_OWN_CHECKS)
signoff-scripts-drain: eco
	@rm -rf $(OWN_CHECKS)
	$(call own_check,clock_tree,$(PYTHON) scripts/clock_tree.py $(DRAIN_RESULTS)/6_final.odb \
	  --spef $(DRAIN_RESULTS)/6_final.spef --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
	  --out $(CURDIR)/build/figures/clock_tree_drain)
	$(call own_check,hold_buffers,$(PYTHON) scripts/hold_buffers.py $(DRAIN_RESULTS)/6_final.odb \
	  --out $(CURDIR)/build/figures/hold_buffers_drain.csv)
	$(call own_check,slvt_share,$(PYTHON) scripts/vt_share.py $(DRAIN_RESULTS)/6_final.odb --out $(CURDIR)/build/figures/vt_share_drain.csv \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb)
	$(call own_check,m7_reservation,$(PYTHON) scripts/check_m7.py $(DRAIN_RESULTS)/6_final.odb \
	  --out $(CURDIR)/build/figures/check_m7_drain.csv)
	$(call own_check,floorplan_scan,$(PYTHON) scripts/check_floorplan.py $(DRAIN_RESULTS)/6_final.odb)
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift_sim.py $(DRAIN_RESULTS)/6_final.v \
	  --chains $(DRAIN_RESULTS)/4_scan_chains.json --work $(CURDIR)/build/sim/scan_shift_drain \
	  --out $(CURDIR)/build/figures/scan_shift_sim_drain.csv)
	$(call own_check,xprop,$(PYTHON) scripts/xprop_sim.py $(DRAIN_RESULTS)/6_final.v --work $(CURDIR)/build/sim/xprop_drain \
	  --out $(CURDIR)/build/figures/xprop_sim_drain.csv --watch u_regs.drain)
	$(call own_check,bench_netlist,$(PYTHON) scripts/bench_netlist.py $(DRAIN_RESULTS)/6_final.v \
	  --design $(DRAIN)/design.json --work $(CURDIR)/build/bench_netlist_drain --saif $(DRAIN_SAIF))
	$(call own_check,ir_drop,$(POWER_RUN) FLOW_VARIANT=drain WCB_SAIF=$(DRAIN_SAIF) \
	  WCB_IR_ODB=$(DRAIN_RESULTS)/6_final.odb WCB_IR_SPEF=$(DRAIN_RESULTS)/6_final.spef \
	  && $(PYTHON) scripts/ir_report.py $(DRAIN_LOGS)/7_power_ir.log)
	@! test -e $(OWN_CHECKS)/failed

signoff-drain-run: eco | signoff-wcb-run
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/wcb_drain.toml --out build/signoff/wcb_drain -j $(THREADS) $(SIGNOFF_ARGS); \
	echo $$? > $(SIGNOFF_STATUS)/wcb_drain

# Hand-off views of the ECO's database, written and read back as the base flow's are
views-drain: eco
	$(MAKE) --no-print-directory -o final views VIEW_VARIANT=drain VIEW_RESULTS=$(DRAIN_RESULTS) \
	  VIEWS=$(CURDIR)/build/views_drain VIEW_MODELS=$(CURDIR)/build/views_drain_models \
	  VIEW_CHECKS=$(CURDIR)/build/views_drain_check
