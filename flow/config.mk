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
# ABC's fastest gates. Every corner reads the register file's typical view, the only one it has.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The ports' driving cell is an RVT buffer. Its library is read for timing only, and every RVT
# cell is kept out of the netlist by the flow's dont-use list.
WCB_DRIVER_LIB_SS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
WCB_DRIVER_LIB_FF = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WCB_DRIVER_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WCB_DRIVER_LIB_FF)

# Synthesis
# ABC runs the flow's area script, which in fact maps for delay, against clk_link's period.
# Adders go through Yosys's own fast-adder mapping, as the stock full-adder cells are slow and
# the half adder is barred.
# Yosys's own ABC pass stays on: at 48 entries it saved 4,000 of 67,600 cells against -noabc.
# The kit's flops have only QN, so each flop gets its inverter on D, where ABC can fold it into
# the logic, rather than after QN.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export DFF_MAP_FILE = $(WCB_SCRIPTS)/dff_map.v

# Floorplan
# The outline is the trial one until RTL freeze, when it is fixed for 48% utilization.
export WCB_DIE_WIDTH = 172.8
export WCB_DIE_HEIGHT = 115.2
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
export LAYER_PARASITICS_FILE = $(WCB_SCRIPTS)/layer_rc.tcl

# Routing: signals on M2 to M7 with M1 for pin access, M8 and M9 for the supplies only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(WCB_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(WCB_SCRIPTS)/post_place.tcl

# Clock tree
# The SDC is read again once the tree is built, so that port budgets count from the registers'
# mean clock arrival, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WCB_SCRIPTS)/post_cts.tcl
