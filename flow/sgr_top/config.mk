# sgr_top flow settings

export DESIGN_NAME = sgr_top
export DESIGN_NICKNAME = sgr_top
export PLATFORM = asap7

# Reports come from the project's own placement report
export SKIP_REPORT_METRICS = 1

# Synthesis
export VERILOG_FILES = $(SGR_TOP_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SGR_ROOT)/constraints/sgr_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_CANONICALIZE_TCL = $(SGR_ROOT)/flow/scripts/synth_sync_list.tcl
# Map adders through the Kogge-Stone carry tree instead of the platform's
# ripple of half and full adders, which left 40 cells of carry chain on the
# sequence window and time counter paths
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# Macros: the lanes as abstracts and the SRAMs
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SGR_LANE_VIEWS)/sgr_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SGR_LANE_VIEWS)/sgr_lane_slow.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SGR_LANE_VIEWS)/sgr_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SGR_LANE_VIEWS)/sgr_lane_fast.lib

# Floorplan
export DIE_AREA = 0 0 270 296
export CORE_AREA = 1.08 1.08 268.92 294.84
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(SGR_ROOT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LANE_CHANNEL = 10.8
export INFLIGHT_CHANNEL = 14.04
export REPLAY_CHANNEL = 10.8
export POST_FLOORPLAN_TCL = $(SGR_ROOT)/flow/scripts/top_floorplan.tcl
export M7_RESERVED_PITCH = 19.2
export PDN_TCL = $(SGR_ROOT)/flow/scripts/top_pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(SGR_ROOT)/flow/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SGR_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/scan_enable.tcl
export POST_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/place_repair.tcl
export SCAN_CHAINS = core_clk core_clk core_clk core_clk ring_clk
export SCAN_EDGE = west

# Clock tree
export PRE_CTS_TCL = $(SGR_ROOT)/flow/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SGR_ROOT)/flow/scripts/post_cts.tcl
export SGR_SDC = $(SDC_FILE)
# Flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 0.01
# Repair the worst fifth of the failing endpoints after the tree. Repair over
# every endpoint ran more than 550 passes with the worst slack stuck near
# -28 ps (runs/top_cts_01.rst).
export TNS_END_PERCENT = 20
