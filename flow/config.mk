# OpenROAD-flow-scripts settings for wcb, by stage

WCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
WCB_SCRIPTS = $(WCB_ROOT)/flow/scripts

# Design
export DESIGN_NAME = wcb
export DESIGN_NICKNAME = wcb
export PLATFORM = asap7
# The flow builds the patched design in build/drain (flow/patch.mk), whose file list names its own copy.
export VERILOG_FILES = $(addprefix $(WCB_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(WCB_ROOT)/build/drain/design.json"))["files"]))'))
export SDC_FILE = $(WCB_ROOT)/constraints/flow.sdc
export WCB_SDC = $(SDC_FILE)

# Libraries
# LVT comes first, so flops and most logic are LVT, and SLVT serves the clock tree, repair and
# ABC's fastest gates. RVT is loaded for the final stage's hold swaps and the ports' driving cell
# only, and the flow's dont-use list keeps it out of synthesis and repair. Every corner reads the
# register file's typical view, the only one it has.
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# ABC runs the flow's area script, which in fact maps for delay, against clk_link's period.
# Adders go through Yosys's own fast-adder mapping, as the stock full-adder cells are slow and
# the half adder is barred.
# Yosys's own ABC pass stays on: at 48 entries it saved 4,000 of 67,600 cells against -noabc.
# The kit's flops have only QN, so each flop gets an inverter after QN, which ABC folds into the
# logic it drives where it can. Each flop then holds its register's value, as the comparison
# with the RTL needs (with the inverter on D, every flop held the inverse, run rtl-probe).
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export DFF_MAP_FILE = $(WCB_SCRIPTS)/dff_map.v

# Floorplan
# The outline is fixed at RTL freeze: 1.5:1, wide along north and south, for 48% starting
# utilization (synthesized cells after the scan swap, taps and macros over the core).
export WCB_DIE_WIDTH = 180.0
export WCB_DIE_HEIGHT = 120.0
export DIE_AREA = 0 0 $(WCB_DIE_WIDTH) $(WCB_DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(WCB_DIE_WIDTH) - 1.08" | bc) $(shell echo "$(WCB_DIE_HEIGHT) - 1.08" | bc)
# Placed utilization, macros and taps included: 48% at the floorplan plus what placement adds
export WCB_UTILIZATION = 46 58

export PRE_FLOORPLAN_TCL = $(WCB_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WCB_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(WCB_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(WCB_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(WCB_SCRIPTS)/pdn_post.tcl
export LAYER_PARASITICS_FILE = $(WCB_SCRIPTS)/layer_rc.tcl

# Routing: signals on M2 to M7 with M1 for pin access, M8 and M9 for the supplies only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# Repair keeps slews 10% under the limits: freeze-3's repair, on estimated parasitics, left a
# scan input 1.2% over the limit at SS once extracted.
export SLEW_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(WCB_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(WCB_SCRIPTS)/post_place.tcl

# Clock tree
# The tree is built with SLVT buffers: BUFx16f at the root and in the trunk, with one every 40 um
# along long branches, and BUFx6f at the leaves, which drive about 11 clock pins each. With
# BUFx16f leaves the tree drew 9.8 mW at TT, and the BUFx6f leaves took that to 7.5 mW. The
# builder's dummy loads, 664 inverters that only add load to balance leaves, made the tree 22 ps
# later and drew another 0.4 mW, so they are left out (runs tree-bd40 and tree-leaf6).
# Timing is repaired in POST_CTS_TCL, once the
# SDC has been read again, so that port budgets count from the registers' mean clock arrival.
# Setup and hold are repaired in separate calls (repair_split.tcl, runs/freeze5.rst).
export PRE_CTS_TCL = $(WCB_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(WCB_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 40
# Left to itself, the tree builder chose clusters of up to 50 um, and a leaf of the wide data
# register's gated branch spanned 98 um of wire, with 80 ps of slew at TT against 60.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# CTS_ARGS replaces the flow's own arguments, so the settings above are repeated in it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_buffer BUFx6f_ASAP7_75t_SL \
	-dont_use_dummy_load
# The repair margins cover the step from the last estimate (global route) to extraction, measured
# on release 1.0 (run correlation-r10): 6.1 ps for hold at FF at the 95th percentile of the
# endpoints that hold buffers serve, and 25.3 ps for setup at SS at the 90th percentile of the
# 200 worst endpoints.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 25
# A step straight from a scan flop's QN to the next SI has no cell that the final ECO could swap,
# so the scan inputs keep a margin that covers the worst hold step measured at FF (12.7 ps) rather
# than its 95th percentile. With the chains in the tree's order few of them need a hold cell.
export WCB_SCAN_HOLD_MARGIN = 12

# Routing
# The stage reports stop at report_metrics once the SDC's input delays name reference pins,
# because test_mode selects the clock ahead of them, so those reports are skipped.
# ASAP7 has no antenna rules, so there is nothing to repair. check_antennas still runs.
export PRE_GLOBAL_ROUTE_TCL = $(WCB_SCRIPTS)/route_global_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(WCB_SCRIPTS)/route_detail_pre.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# Finishing
# A timing ECO on the routed database with extracted parasitics runs ahead of the final report.
export PRE_FINAL_REPORT_TCL = $(WCB_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(WCB_SCRIPTS)/final_post.tcl
