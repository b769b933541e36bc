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
# The routed lane's GDS goes into the top's; the fakeram SRAMs stay empty
# cells (the platform's GDS_ALLOW_EMPTY)
export ADDITIONAL_GDS = $(SGR_LANE_GDS)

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
# Four rows under the lanes for the rx port buffers, the most that the fixed
# outline leaves room for with the row halo (doc/floorplan.rst)
export SGR_PORT_BAND_ROWS = 4
export INFLIGHT_CHANNEL = 14.04
export REPLAY_CHANNEL = 10.8
export POST_FLOORPLAN_TCL = $(SGR_ROOT)/flow/scripts/top_floorplan.tcl
export M7_RESERVED_PITCH = 19.2
export PDN_TCL = $(SGR_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(SGR_ROOT)/flow/scripts/top_pdn_band.tcl

# Placement
export PLACE_DENSITY = 0.55
# Buffer every port. The rx inputs' buffers go into the band of rows under
# the lanes, each under its lane pin (flow/scripts/port_band.tcl). Without
# that band the placer put them beside the lanes, and each rx_data net ran
# sideways under its lane through the 1.08 um die margin, which overflowed
# global routing (runs/top_route_01.rst).
export BUFFER_PORTS_ARGS =
export PRE_DETAIL_PLACE_TCL = $(SGR_ROOT)/flow/scripts/port_band.tcl
export PRE_IO_PLACEMENT_TCL = $(SGR_ROOT)/flow/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SGR_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/scan_enable.tcl
export POST_RESIZE_TCL = $(SGR_ROOT)/flow/scripts/place_repair.tcl
export SCAN_CHAINS = core_clk core_clk core_clk core_clk ring_clk
export SCAN_EDGE = west

# Clock tree
export PRE_CTS_TCL = $(SGR_ROOT)/flow/scripts/cts_prepare.tcl
# The routed lane's obstructions, for a top placed from the placed lane's
# views (flow/scripts/lane_abstract.tcl)
export SGR_LANE_LEF = $(SGR_LANE_VIEWS)/sgr_lane.lef
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SGR_ROOT)/flow/scripts/post_cts.tcl
export SGR_SDC = $(SDC_FILE)
# Delay clock gate branches of core_clk that come more than 20 ps before the
# registers' median, by BUFx4 at the gate output (flow/scripts/clock_balance.tcl).
# On the tree of top_route_02's first placement this took the spread of the
# top's registers from 102 to 76 ps and the worst slack before repair from
# -126.6 to -92.1 ps, with 20 buffers.
export SGR_BALANCE_CLOCK = core_clk
export SGR_BALANCE_TOLERANCE = 20
export SGR_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# Move the leaf buffers of the ring node's shadow key branches that stand more
# than 20 um from their registers (flow/scripts/clock_leaves.tcl): in
# top_route_04 such a leaf net ran around the in-flight SRAMs and its clock
# pins saw 329.6 ps of slew
export SGR_LEAF_PULL_NETS = *u_ring_node.g_shadow_icg*
export SGR_LEAF_PULL = 20
# Hold margin in ps, the kit's time unit (repair_timing reads it in the
# Liberty's unit, so the 0.01 of earlier runs was a hundredth of a ps).
# Extraction read hold up to 6 ps worse than the placement estimate on the
# lane (lane_route_03).
export HOLD_SLACK_MARGIN = 10
# Then a delay cell at each pin that repair_timing leaves below that margin,
# where setup allows (flow/scripts/hold_fix.tcl)
export SGR_HOLD_FIX_ROUNDS = 4
export SGR_HOLD_FIX_RESERVE = 50

# Routing
# M2 and M3 held back for pin access, M4 to M7 less than the platform's 0.25
# (flow/scripts/grt_layers.tcl). Over the SRAMs, whose obstructions cover M1
# to M4, M6 is the only horizontal layer, and at 0.25 it kept 6 tracks a
# global-route cell there. top_route_05's global route overflowed there first
# (x 80 to 120 um, y 80 to 180 um, the lane words' way west over the
# in-flight SRAMs) and its detours ran to 937,240 um. On the same tree
# database, 0.1 on M4 to M7 gave 859,953 um in 11 extra passes instead of
# 16, and a worst slack of -187.9 ps instead of -756.0 ps before any repair
# (runs/top_route_06.rst).
export PRE_GLOBAL_ROUTE_TCL = $(SGR_ROOT)/flow/scripts/grt_layers.tcl
export SGR_GRT_ADJUST = M2 0.5 M3 0.4 M4 0.1 M5 0.1 M6 0.1 M7 0.1
# Design and setup repair on global-route parasitics, without the flow's
# hold pass (flow/scripts/post_grt.tcl): -241 ps without it, -76.9 ps with it
# on the same tree (runs/top_route_03.rst)
export SGR_GRT_REPAIR = 1
# Hold delay cells on global-route parasitics (flow/scripts/post_grt.tcl)
export POST_GLOBAL_ROUTE_TCL = $(SGR_ROOT)/flow/scripts/post_grt.tcl
export SGR_GRT_HOLD_FIX = 1
# No repair after global routing: at the top, its hold pass ran about two
# endpoints a minute against 1,250 endpoints (runs/top_route_02.rst)
export SKIP_INCREMENTAL_REPAIR = 1
# Repair the worst fifth of the failing endpoints after the tree. Repair over
# every endpoint ran more than 550 passes with the worst slack stuck near
# -28 ps (runs/top_cts_01.rst).
export TNS_END_PERCENT = 20

# Final report
# M8 and M9 resistance for its drop analysis (flow/scripts/final_layers.tcl)
export PRE_FINAL_REPORT_TCL = $(SGR_ROOT)/flow/scripts/final_layers.tcl

# Timing ECO on the routed database (make top-eco, flow/scripts/eco.tcl)
# Sign-off of top_route_06 read 82 pins over the slew limit at SS, setup
# misses at 52 endpoints (the flow repairs only the worst fifth), and shift
# hold of -10.0 ps at SS at the first scan input of chain 2, which the flow's
# constraints, with scan inputs at the functional clock, showed as met.
export SGR_ECO_REPAIR_DESIGN = 1
# top_route_11's second pass left no slew or load miss on its own
# extraction, and sign-off read 8 pins over the 0.32 ns slew limit at SS
# (worst 0.339 ns, 6% over) and one output at 23.31 fF against 23.04 fF
# (1.2% over). Design repair keeps margins over those gaps. Not yet run.
export SGR_ECO_SLEW_MARGIN = 10
export SGR_ECO_CAP_MARGIN = 5
export SGR_ECO_TNS_END_PERCENT = 100
export SGR_ECO_DELAY_PINS = u_host_out.g_data_entry?9?.beat_q?93?*/SI HB2xp67_ASAP7_75t_L
# top_route_07's hold repair delayed a path into replay bank 5's SRAM by an
# HB4xp67 whose new net had no parasitics in the ECO session; routed, it
# read 270 ps at 22 fF and setup missed by 56.7 ps. Hold repair now keeps
# 20 ps of setup slack on the paths that it delays.
export SGR_ECO_HOLD_SETUP_MARGIN = 20
# top_route_09's last ECO pass repaired setup to 0 on sign-off's parasitics,
# and its route, which lays every net again, left u_fields.msg_valid at
# -2.7 ps. Setup repair keeps 10 ps over the route's change.
export SGR_ECO_SETUP_MARGIN = 10
# Useful skew at two clock gates (runs/top_route_09.rst). On top_route_08
# at SS, the 42 setup misses into the inflight result registers (worst
# -17.2 ps, from the inflight SRAMs' read data) met their clock 29 ps
# before the SRAM's own clock pin, while paths out of those 132 registers
# had +57.0 ps; the 6 misses into the field registers (worst -29.8 ps) met
# their clock 70 ps before the merge registers that launch them, with
# +158.1 ps on the paths out of those 175 registers. A chain of two BUFx24,
# about 45 ps at SS, goes in front of each gate's clock pin, and the same
# pass repairs the hold that this costs at FF (+11.9 and +19.1 ps before).
# core_clk's registers within 93 ps of the latest at SS, against the
# specification's 100 ps of skew (flow/scripts/eco_clock_window.tcl).
# top_route_11's clock report read 104.3 ps, from the configuration
# snapshot's earliest leaves (388.1 ps) to the header gate's registers
# (492.4 ps), both of the tree builder's own balance. On that database the
# step took the spread on the flow's extraction from 105.2 to 93.0 ps, with
# 10 leaves resized and 25 behind a BUFx4 of their own, in four rounds.
export SGR_ECO_CLOCK_WINDOW = core_clk 93
# Leaves of core_clk whose registers come more than 40 ps after the median
# register at SS, behind a long wire from their parent, get a copy of the
# parent among them (flow/scripts/eco_clock_late.tcl). On top_route_13's
# routed top the median register came at 430 ps, 99% of them by 470 ps, and
# the latest leaves, the ingest's port registers among them, at 499 to
# 526 ps, 50 to 82 um from their parents.
export SGR_ECO_CLOCK_LATE = core_clk 40
# SRAM clock pins near the middle of the registers that launch their inputs
# at SS: each SRAM's clock buffer stays or moves one or two levels up the
# register tree, alone or behind a BUFx2 or BUFx4, whichever brings the
# SRAM's clock nearest that middle (flow/scripts/eco_sram_clocks.tcl), and
# the clock window raises the launching registers' leaves to 32 ps before it
# (flow/scripts/eco_clock_window.tcl). On top_route_13's routed top the replay
# banks 4 to 7 came 489 to 511 ps at SS, up to 99.5 ps after their launching
# registers; top_route_12's clock report read 39.5 ps early to 34.2 ps late.
export SGR_ECO_SRAM_CLOCKS = 1
export SGR_ECO_CLOCK_WINDOW_SRAM_LATE = 32
SKEW_CHAIN = BUFx24_ASAP7_75t_L
export SGR_ECO_SKEW_PINS = \
	u_order.u_inflight.u_result_gate.u_icg/CLK $(SKEW_CHAIN) \
	u_order.u_inflight.u_result_gate.u_icg/CLK $(SKEW_CHAIN) \
	u_fields.u_fields_icg.u_icg/CLK $(SKEW_CHAIN) \
	u_fields.u_fields_icg.u_icg/CLK $(SKEW_CHAIN)
