# Hand-off views and the project's own layout checks

BACK_SCRIPTS = $(CURDIR)/flow/scripts
VIEWS = $(CURDIR)/build/views

.PHONY: views signoff-scripts

# Hand-off views
# Each Liberty view is written in a session of its own, one corner each, and from the
# functional mode. The constraints of each mode are resolved at both corners of the flow, so
# that their reference registers sit near the mean clock arrival at each.
# write_timing_model gives the nominal latest delay for every arc. A second session a corner
# measures the ports' slack with and without the mode's on-chip variation, and view_ocv.py
# writes from both a late view (wcb_CORNER.lib) and an early view (wcb_CORNER_min.lib).
# The views come from the slew ECO's results, the release's database.
VIEW_VARIANT = eco
VIEW_RESULTS = $(ECO_RESULTS)
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run
VIEW_SDC = $(CURDIR)/constraints/func.sdc
VIEW_MODELS = $(CURDIR)/build/views_models
# The output load that the mode's constraints give every output port, at which the early and late
# arrivals are measured
VIEW_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' constraints/wcb_base.sdc)
TYPICAL_LIBRARIES = '$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
VIEW_CHECKS = $(CURDIR)/build/views_check

# view_liberty,NAME,CORNER ARGUMENTS
define view_liberty
	$(VIEW_RUN) VIEWS_DIR=$(VIEW_MODELS) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_liberty.tcl \
	  RUN_LOG_NAME_STEM=7_view_$(1) $(2) VIEW_NAME=$(1) VIEW_SDC=$(VIEW_SDC)
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_ocv.tcl RUN_LOG_NAME_STEM=7_view_$(1)_ocv $(2) \
	  VIEW_SDC=$(VIEW_SDC) VIEW_MODEL=$(VIEW_MODELS)/wcb_$(1).lib VIEW_OCV=$(VIEW_MODELS)/wcb_$(1)_ocv.csv
	$(PYTHON) scripts/view_ocv.py $(VIEW_MODELS)/wcb_$(1).lib $(VIEW_MODELS)/wcb_$(1)_ocv.csv --load $(VIEW_LOAD) \
	  --late $(VIEWS)/wcb_$(1).lib --early $(VIEWS)/wcb_$(1)_min.lib
endef

views: eco
	mkdir -p $(VIEWS) $(VIEW_MODELS)
	$(VIEW_RUN) VIEWS_DIR=$(VIEWS) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef
	$(call view_liberty,ss,CORNERS=slow)
	$(call view_liberty,tt,CORNERS=typical TYPICAL_LIB_FILES=$(TYPICAL_LIBRARIES))
	$(call view_liberty,ff,CORNERS=fast)
	$(VIEW_RUN) VIEWS_DIR=$(VIEWS) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_sdc.tcl RUN_LOG_NAME_STEM=7_view_func \
	  VIEW_NAME=func VIEW_SDC=$(VIEW_SDC)
	$(VIEW_RUN) VIEWS_DIR=$(VIEWS) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_sdc.tcl RUN_LOG_NAME_STEM=7_view_shift \
	  VIEW_NAME=shift VIEW_SDC=$(CURDIR)/constraints/shift.sdc
	cp $(VIEW_RESULTS)/6_final.odb $(VIEWS)/wcb.odb
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/wcb.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/wcb.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/wcb.spef

# Read back
	$(PYTHON) scripts/check_views.py $(VIEWS)/wcb.odb --lef $(VIEWS)/wcb.lef --gds $(VIEWS)/wcb.gds \
	  --liberty $(VIEWS)/wcb_ss.lib $(VIEWS)/wcb_tt.lib $(VIEWS)/wcb_ff.lib \
	  --liberty-min $(VIEWS)/wcb_ss_min.lib $(VIEWS)/wcb_tt_min.lib $(VIEWS)/wcb_ff_min.lib --netlist $(VIEWS)/wcb.v \
	  --spef $(VIEWS)/wcb.spef --sdc $(VIEWS)/wcb_func.sdc $(VIEWS)/wcb_shift.sdc --work $(VIEW_CHECKS)

# The project's own checks of what signoff does not measure
# Every check runs and keeps its log. A miss that stands in signoff/pending is reported as open,
# like signoff's own verdict, and any other miss fails the target at the end.
CHECK_ODB = $(ECO_RESULTS)/6_final.odb
CHECK_NETLIST = $(ECO_RESULTS)/6_final.v
OWN_CHECKS = $(CURDIR)/build/signoff/own

define own_check
	@mkdir -p $(OWN_CHECKS); \
	if $(2) > $(OWN_CHECKS)/$(1).log 2>&1; then verdict=PASS; \
	elif grep -q "^$(1) " signoff/pending; then verdict="OPEN (pending)"; \
	else verdict=FAIL; touch $(OWN_CHECKS)/failed; fi; \
	echo "$(1): $$verdict"; tail -n 4 $(OWN_CHECKS)/$(1).log | sed 's/^/    /'
endef

# Power and static drop at TT from the activity of the workload run on the final netlist, which
# bench_netlist writes. Sign-off's power and ir take theirs from a gate-level run that Verilator
# 5.046 miscompiles, so these stand in.
WORKLOAD_SAIF = $(CURDIR)/build/bench_netlist_workload.saif
POWER_LIBRARIES = '$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
POWER_RUN = $(ORFS) run RUN_SCRIPT=$(BACK_SCRIPTS)/power_ir.tcl RUN_LOG_NAME_STEM=7_power_ir \
	CORNERS=typical TYPICAL_LIB_FILES=$(POWER_LIBRARIES) WCB_POWER_SDC=$(CURDIR)/constraints/func.sdc \
	WCB_SAIF=$(WORKLOAD_SAIF) WCB_SAIF_SCOPE=wcb_tb/dut
POWER_FINAL = WCB_IR_ODB=$(ECO_RESULTS)/6_final.odb WCB_IR_SPEF=$(ECO_RESULTS)/6_final.spef

# The grid judged before routing: the tree's database with placement parasitics, and the activity
# of a workload run on an earlier final netlist (IR_SAIF), whose register and net names mostly
# carry over.
IR_SAIF ?= $(WORKLOAD_SAIF)
.PHONY: ir-place
ir-place: cts
	$(POWER_RUN) RUN_LOG_NAME_STEM=4_power_ir WCB_SAIF=$(IR_SAIF) WCB_IR_ODB=$(FLOW_RESULTS)/4_cts.odb WCB_IR_SPEF=
	$(PYTHON) scripts/ir_report.py $(FLOW_WORK)/logs/asap7/wcb/base/4_power_ir.log

# The static drop at SS and FF too, with the same activity and macro power, at each corner's
# supply (0.63 V and 0.77 V, the Liberty's nominal voltages). It needs the workload's activity
# from signoff-scripts' bench_netlist. Not part of sign-off: the limit is judged at TT.
.PHONY: ir-corners
ir-corners: eco
	$(POWER_RUN) $(POWER_FINAL) RUN_LOG_NAME_STEM=7_power_ir_ss CORNERS=slow WCB_SUPPLY=0.63
	$(PYTHON) scripts/ir_report.py $(FLOW_WORK)/logs/asap7/wcb/base/7_power_ir_ss.log
	$(POWER_RUN) $(POWER_FINAL) RUN_LOG_NAME_STEM=7_power_ir_ff CORNERS=fast WCB_SUPPLY=0.77
	$(PYTHON) scripts/ir_report.py $(FLOW_WORK)/logs/asap7/wcb/base/7_power_ir_ff.log

signoff-scripts: eco
	@rm -rf $(OWN_CHECKS)
	$(call own_check,clock_tree,$(PYTHON) scripts/clock_tree.py $(CHECK_ODB) --spef $(ECO_RESULTS)/6_final.spef \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc)
	$(call own_check,clock_tree_estimate,$(PYTHON) scripts/clock_tree.py $(FLOW_RESULTS)/4_cts.odb \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --out $(CURDIR)/build/figures/clock_tree_estimate)
	$(call own_check,hold_buffers,$(PYTHON) scripts/hold_buffers.py $(CHECK_ODB))
	$(call own_check,slvt_share,$(PYTHON) scripts/vt_share.py $(CHECK_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb)
	$(call own_check,m7_reservation,$(PYTHON) scripts/check_m7.py $(CHECK_ODB))
	$(call own_check,floorplan_scan,$(PYTHON) scripts/check_floorplan.py $(CHECK_ODB))
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift_sim.py $(CHECK_NETLIST) --chains $(FLOW_RESULTS)/4_scan_chains.json)
	$(call own_check,xprop,$(PYTHON) scripts/xprop_sim.py $(CHECK_NETLIST) --watch u_regs.drain)
	$(call own_check,bench_netlist,$(PYTHON) scripts/bench_netlist.py $(CHECK_NETLIST) --design $(DRAIN_DESIGN) \
	  --work $(CURDIR)/build/bench_netlist --saif $(WORKLOAD_SAIF))
	$(call own_check,ir_drop,$(POWER_RUN) $(POWER_FINAL) && $(PYTHON) scripts/ir_report.py $(FLOW_WORK)/logs/asap7/wcb/base/7_power_ir.log)
	@! test -e $(OWN_CHECKS)/failed
