# sgr_lane flow settings

export DESIGN_NAME = sgr_lane
export DESIGN_NICKNAME = sgr_lane
export PLATFORM = asap7

# Reports come from the project's own placement report
export SKIP_REPORT_METRICS = 1

# Synthesis
export VERILOG_FILES = $(SGR_LANE_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SGR_ROOT)/constraints/sgr_lane.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_CANONICALIZE_TCL = $(SGR_ROOT)/flow/scripts/synth_sync_list.tcl
# The stock ABC speed script and adder map leave the placed lane 0.15 ns clear
export SYNTH_ARGS ?=
export ABC_AREA ?= 0

# Corners, with a typical list for the lane's typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# The netlist grows by about 16% from synthesis to placement (scan flops are a
# quarter larger than plain ones, then the port, scan_en and repair buffers),
# and the clock tree and hold repair of the scan links add about 8 points more
# (run lane_route_01: 56.4% placed, 64.5% routed in a core sized for 48%). A
# core sized for 42% of the synthesized area ends near 58% once routed.
export CORE_UTILIZATION ?= 42
export CORE_ASPECT_RATIO = 1.7
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(SGR_ROOT)/flow/scripts/lane_floorplan.tcl
export PDN_TCL = $(SGR_ROOT)/flow/scripts/lane_pdn.tcl

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(SGR_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/scan_enable.tcl
export POST_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/place_repair.tcl
export SCAN_CHAINS = rx_clk rx_clk core_clk
export SCAN_EDGE = north
export PRE_IO_PLACEMENT_TCL = $(SGR_ROOT)/flow/scripts/lane_pins.tcl

# Clock tree
export PRE_CTS_TCL = $(SGR_ROOT)/flow/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SGR_ROOT)/flow/scripts/post_cts.tcl
export SGR_SDC = $(SDC_FILE)
# Hold margin in ps, the kit's time unit (repair_timing reads it in the
# Liberty's unit, so the 0.01 and 0.02 of earlier runs were hundredths of a
# ps). Extraction read scan links up to 6 ps worse than the flow's placement
# estimate (lane_route_03: +3.1 ps at the tree, -2.4 ps at sign-off), and flat
# timing reads hold inside a block a few ps worse than the block alone. A
# 15 ps margin stopped the tree's repair at the buffer limit (RSZ-0060, 2,349
# hold buffers, +11% area), since nearly every scan link needs delay.
export HOLD_SLACK_MARGIN = 7
# Room for the hold buffers of rx_data's shift minimum against the rx_clk
# pin: repair stopped at the default 20% of the cells (RSZ-0060, 2,350
# buffers) in lane_route_07's first tree step
export SGR_MAX_BUFFER_PERCENT = 40
# Keep hold delay cells off lane_pop, whose every path a cell at the pin
# delays (61 ps of the top's merge path in lane_route_05), and put the delay
# at the endpoints instead (flow/scripts/post_cts.tcl, hold_fix.tcl)
export SGR_HOLD_KEEP_PORTS = lane_pop
export SGR_HOLD_FIX_ROUNDS = 4
export SGR_HOLD_FIX_RESERVE = 50
