# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/wcb/base
# Detailed routing dominates the run and scales to about 12 threads, with the cores to spare.
FLOW_THREADS = 12
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# The platform sets its own dont-use list, so ours goes on the command line. DFFHQx4 and
# DFFLQx4 have no scan twin. RVT stays out of synthesis and repair, and serves the final stage's
# swaps for hold.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R

# ORFS's own rules are serial: some results are written as a side effect of another rule.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ORFS follows the RTL, libraries and its SDC file by date, but neither the project's hooks nor the
# files that the SDC sources. For those we keep a checksum of each stage's inputs, and a stage
# whose inputs' content has changed is cleaned first, whatever their dates. ORFS expands the
# constraints into its own SDC when it writes the synthesized database, so a change of
# constraints starts again from there.
SYNTH_INPUTS = flow/scripts/dff_map.v
CONSTRAINTS = constraints/flow.sdc constraints/wcb_base.sdc constraints/wcb_func_ports.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/scripts/scan_swap.tcl flow/scripts/floorplan.tcl \
	flow/scripts/tapcell.tcl flow/scripts/pdn.tcl flow/scripts/pdn_post.tcl flow/scripts/layer_rc.tcl
PLACE_INPUTS = flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/clock_mux.tcl \
	flow/scripts/post_place.tcl
CTS_INPUTS = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/repair_split.tcl \
	flow/scripts/scan_hold.tcl flow/scripts/scan_order.tcl flow/scripts/route_global_pre.tcl
ROUTE_INPUTS = flow/scripts/route_global_pre.tcl flow/scripts/route_detail_pre.tcl flow/scripts/repair_split.tcl
FINAL_INPUTS = flow/scripts/final_pre.tcl flow/scripts/final_post.tcl flow/scripts/route_global_pre.tcl \
	flow/scripts/repair_split.tcl
STAMPS = $(FLOW_WORK)/stamps

define clean_if_changed
	@mkdir -p $(STAMPS); sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ -e $(FLOW_RESULTS)/$(1) ] && [ "$$sum" != "$$(cat $(STAMPS)/$(1).$(4) 2>/dev/null)" ]; then \
	  echo "inputs of $(1) changed: $(3)"; $(3); fi; \
	echo $$sum > $(STAMPS)/$(1).$(4).next
endef

define stamp
	@for next in $(STAMPS)/$(1).*.next; do [ -e "$$next" ] && mv "$$next" "$${next%.next}"; done; true
endef

.PHONY: synth floorplan place cts route final gds flow-ci

synth: drain-copy
	$(call clean_if_changed,1_synth.odb,$(SYNTH_INPUTS),$(ORFS) clean_synth,hooks)
	$(call clean_if_changed,1_synth.odb,$(CONSTRAINTS),rm -f $(FLOW_RESULTS)/1_synth.odb,sdc)
	$(ORFS) synth
	$(call stamp,1_synth.odb)

floorplan: synth
	$(call clean_if_changed,2_floorplan.odb,$(FLOORPLAN_INPUTS),$(ORFS) clean_floorplan,hooks)
	$(ORFS) floorplan
	$(call stamp,2_floorplan.odb)

# Placement ends with the checks that CI relies on: each mode's SDC must match every name and
# leave no endpoint unconstrained on the placed netlist, and the layout must be legal and fed.
CHECK_PLACE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl

place: floorplan
	$(call clean_if_changed,3_place.odb,$(PLACE_INPUTS),$(ORFS) clean_place,hooks)
	$(ORFS) place
	$(call stamp,3_place.odb)
	$(CHECK_PLACE) RUN_LOG_NAME_STEM=3_6_check_flow WCB_CHECK_SDC=constraints/flow.sdc WCB_CHECK_LAYOUT=1
	$(CHECK_PLACE) RUN_LOG_NAME_STEM=3_6_check_func WCB_CHECK_SDC=constraints/func.sdc
	$(CHECK_PLACE) RUN_LOG_NAME_STEM=3_6_check_shift WCB_CHECK_SDC=constraints/shift.sdc

# Every stage from the clock tree on also follows flow/config.mk, which holds its settings.
cts: place
	$(call clean_if_changed,4_cts.odb,$(CTS_INPUTS) flow/config.mk,$(ORFS) clean_cts,hooks)
	$(ORFS) cts
	$(call stamp,4_cts.odb)

route: cts
	$(call clean_if_changed,5_route.odb,$(ROUTE_INPUTS) flow/config.mk,$(ORFS) clean_route,hooks)
	$(ORFS) route
	$(call stamp,5_route.odb)

final: route
	$(call clean_if_changed,6_final.odb,$(FINAL_INPUTS) flow/config.mk,$(ORFS) clean_finish,hooks)
	$(ORFS) finish
	$(call stamp,6_final.odb)

gds: final

# Slew ECO
# Sign-off judges slew on extracted parasitics, which the flow's estimates can miss by more than
# half on a long net (freeze-12: net6830, 204 ps on global-route parasitics and 372 ps extracted).
# On the final database with its extracted parasitics, each net with a load over its slew limit
# gets a buffer beside those loads, the block is routed again as the route stage routes it, and
# the final stage runs on the result. Its results are the release's database. Like the stages
# above, it is redone when its scripts or the final database change in content.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/wcb/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_INPUTS = flow/scripts/eco_slew.tcl flow/scripts/route_global_pre.tcl flow/scripts/route_detail_pre.tcl \
	flow/scripts/repair_split.tcl $(FINAL_INPUTS) flow/config.mk $(FLOW_RESULTS)/6_final.odb

# The ECO's final stage runs the final stage's swaps and then slows a launching flop where a hold
# miss is left on a path with no logic cell (flow/scripts/eco_final_pre.tcl). It has a stamp of
# its own, so a change to it reruns only the final stage.
ECO_FINAL_INPUTS = flow/scripts/eco_final_pre.tcl $(FINAL_INPUTS) flow/config.mk $(ECO_RESULTS)/6_1_fill.odb

.PHONY: eco
eco: final
	@mkdir -p $(STAMPS); sum=$$(cat $(ECO_INPUTS) | sha1sum | cut -c1-40); \
	if [ -e $(ECO_RESULTS)/6_1_fill.odb ] && [ "$$sum" = "$$(cat $(STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "slew ECO: inputs unchanged"; exit 0; fi; \
	set -e; rm -rf $(ECO_RESULTS) $(STAMPS)/eco $(STAMPS)/eco_final; \
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/wcb/eco; \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew \
	  WCB_ECO_START=$(FLOW_RESULTS)/6_final.odb WCB_ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  WCB_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef; \
	echo $$sum > $(STAMPS)/eco
	@sum=$$(cat $(ECO_FINAL_INPUTS) | sha1sum | cut -c1-40); \
	if [ -e $(ECO_RESULTS)/6_final.gds ] && [ "$$sum" = "$$(cat $(STAMPS)/eco_final 2>/dev/null)" ]; then \
	  echo "slew ECO final stage: inputs unchanged"; exit 0; fi; \
	set -e; rm -f $(STAMPS)/eco_final $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds \
	  $(FLOW_WORK)/logs/asap7/wcb/eco/6_report.*; \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc; \
	cp $(FLOW_RESULTS)/4_scan_chains.json $(ECO_RESULTS)/4_scan_chains.json; \
	$(ECO_ORFS) do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/eco_final_pre.tcl; \
	echo $$sum > $(STAMPS)/eco_final

flow-ci: place
include flow/back.mk
