# OpenROAD-flow-scripts settings for wcb, by stage

WCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
WCB_SCRIPTS = $(WCB_ROOT)/flow/scripts

# Design
export DESIGN_NAME = wcb
export DESIGN_NICKNAME = wcb
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(WCB_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(WCB_ROOT)/design.json"))["files"]))'))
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
# The tree is built with large SLVT buffers, which keep insertion within budget: about 260 ps of
# buffers, 40 ps of clock mux and 30 ps of clock gate against 350 ps. Timing is repaired in
# POST_CTS_TCL, once the SDC has been read again, so that port budgets count from the registers'
# mean clock arrival. Hold is repaired at the slow and fast corners with LVT buffers. Its margin
# covers the step from the estimated parasitics of the last repair (global route) to extracted
# ones, which was 10.2 ps on freeze-3 (+4.9 ps after repair, -5.3 ps extracted). RVT delay cells
# as hold buffers stalled the repair on freeze-4's tree (runs/freeze4.rst). Setup and hold are
# repaired in separate calls (repair_split.tcl, runs/freeze5.rst).
export PRE_CTS_TCL = $(WCB_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(WCB_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Left to itself, the tree builder chose clusters of up to 50 um, and a leaf of the wide data
# register's gated branch spanned 98 um of wire, with 80 ps of slew at TT against 60.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export HOLD_SLACK_MARGIN = 12
# freeze-2 met setup at global route and missed by 12.8 ps at SS once extracted, on a clock
# gate's enable, so repair aims 10 ps beyond zero.
export SETUP_SLACK_MARGIN = 10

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
