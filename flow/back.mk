# Clock tree, routing, finishing, hand-off views and the project's own layout checks

BACK_SCRIPTS = $(CURDIR)/flow/scripts
VIEWS = $(CURDIR)/build/views

# Clock tree
# Large SLVT buffers keep insertion within budget: about 260 ps of buffers, 40 ps of clock mux
# and 30 ps of clock gate against 350 ps.
# Hold is repaired at the slow and fast corners with 5 ps of margin, which covers the step from
# the estimated parasitics of the last repair (global route) to extracted ones. The final report
# reads the SPEF for each corner, where the flow's hold slack agrees with sign-off's. At 10 ps the
# hold buffers took 7.1% of the cell area at the tree already, against a budget of 8%.
CTS_SETTINGS = \
	PRE_CTS_TCL=$(BACK_SCRIPTS)/cts_pre.tcl \
	POST_CTS_TCL=$(BACK_SCRIPTS)/cts_post.tcl \
	SKIP_CTS_REPAIR_TIMING=1 \
	CTS_BUF_LIST='BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
	HOLD_SLACK_MARGIN=5

# Routing
# ASAP7 has no antenna rules, so there is nothing to repair. check_antennas still runs.
# Detailed routing depends on the thread count, so it is fixed here rather than taken from
# the machine.
ROUTE_SETTINGS = \
	PRE_GLOBAL_ROUTE_TCL=$(BACK_SCRIPTS)/route_global_pre.tcl \
	PRE_DETAIL_ROUTE_TCL=$(BACK_SCRIPTS)/route_detail_pre.tcl \
	SKIP_ANTENNA_REPAIR=1 \
	SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	NUM_CORES=4

# Finishing
FINAL_SETTINGS = \
	POST_FINAL_REPORT_TCL=$(BACK_SCRIPTS)/final_post.tcl

BACK = $(ORFS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FINAL_SETTINGS)

# A stage whose hooks are newer than its database is cleaned first.
define clean_stale_stage
	@if [ -e $(FLOW_RESULTS)/$(1) ] && [ -n "$$(find $(2) -newer $(FLOW_RESULTS)/$(1))" ]; then \
	  $(BACK) $(3); fi
endef

.PHONY: cts route final gds views signoff-scripts

cts: place
	$(call clean_stale_stage,4_cts.odb,flow/back.mk flow/scripts/cts_*.tcl,clean_cts)
	$(BACK) cts

route: cts
	$(call clean_stale_stage,5_route.odb,flow/scripts/route_*.tcl,clean_route)
	$(BACK) route

final: route
	$(call clean_stale_stage,6_final.odb,flow/scripts/final_post.tcl,clean_finish)
	$(BACK) finish

gds: final
	$(BACK) gds

# Hand-off views
# Each Liberty view is written in a session of its own, one corner each, and from the
# functional mode.
VIEW_RUN = $(ORFS) run VIEWS_DIR=$(VIEWS)
TYPICAL_LIBRARIES = '$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

views: gds
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_liberty.tcl RUN_LOG_NAME_STEM=7_view_ss \
	  CORNERS=slow VIEW_NAME=ss VIEW_SDC=$(CURDIR)/constraints/func.sdc
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_liberty.tcl RUN_LOG_NAME_STEM=7_view_tt \
	  CORNERS=typical TYPICAL_LIB_FILES=$(TYPICAL_LIBRARIES) VIEW_NAME=tt VIEW_SDC=$(CURDIR)/constraints/func.sdc
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_liberty.tcl RUN_LOG_NAME_STEM=7_view_ff \
	  CORNERS=fast VIEW_NAME=ff VIEW_SDC=$(CURDIR)/constraints/func.sdc
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_sdc.tcl RUN_LOG_NAME_STEM=7_view_func \
	  CORNERS=slow VIEW_NAME=func VIEW_SDC=$(CURDIR)/constraints/func.sdc
	$(VIEW_RUN) RUN_SCRIPT=$(BACK_SCRIPTS)/final_view_sdc.tcl RUN_LOG_NAME_STEM=7_view_shift \
	  CORNERS=slow VIEW_NAME=shift VIEW_SDC=$(CURDIR)/constraints/shift.sdc
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/wcb.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/wcb.spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/wcb.gds

# The project's own checks of what signoff does not measure
# Every check runs, and the target fails at the end if any of them missed.
CHECK_ODB = $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST = $(FLOW_RESULTS)/6_final.v

signoff-scripts: final
	@status=0; \
	$(PYTHON) scripts/clock_tree.py $(CHECK_ODB) --spef $(FLOW_RESULTS)/6_final.spef \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc || status=1; \
	$(PYTHON) scripts/hold_buffers.py $(CHECK_ODB) || status=1; \
	$(PYTHON) scripts/vt_share.py $(CHECK_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb || status=1; \
	$(PYTHON) scripts/check_m7.py $(CHECK_ODB) || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.json || status=1; \
	$(PYTHON) scripts/xprop_sim.py $(CHECK_NETLIST) || status=1; \
	exit $$status
