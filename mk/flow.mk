# Physical flow of sgr_lane and sgr_top

FLOW_THREADS ?= 8
FLOW_ROOT := $(abspath $(BUILD))/flow
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME)

# Read the RTL file lists from the design descriptions
design_files = $(shell python3 -c 'import glob, json, os, sys; print(" ".join(os.path.abspath(f) for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p)) or [p]))' $(1))
LANE_FILES ?= $(call design_files,designs/sgr_lane.json)
TOP_FILES ?= $(call design_files,designs/sgr_top.json)

# Leave the lane's own RTL out of the top, which reads the lane as a macro
LANE_OWN_FILES = $(filter-out $(abspath rtl/common)/%,$(LANE_FILES))
TOP_SYNTH_FILES = $(filter-out $(LANE_OWN_FILES),$(TOP_FILES))

# Keep DFFHQx4 out, since it has no scan twin, and keep SLVT out of synthesis
# so that only timing repair brings it in
DONT_USE_BASE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH = $(DONT_USE_BASE) SDFH* *_ASAP7_75t_SL

LANE_WORK = $(FLOW_ROOT)/sgr_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/sgr_lane/base
LANE_VIEWS = $(LANE_WORK)/views
LANE_LOGS = $(LANE_WORK)/logs/asap7/sgr_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgr_lane/config.mk WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(FLOW_THREADS) SGR_ROOT=$(CURDIR) SGR_LANE_FILES="$(LANE_FILES)"

TOP_WORK = $(FLOW_ROOT)/sgr_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sgr_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgr_top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(FLOW_THREADS) SGR_ROOT=$(CURDIR) SGR_TOP_FILES="$(TOP_SYNTH_FILES)" \
	SGR_LANE_VIEWS=$(LANE_VIEWS) SGR_LANE_GDS=$(LANE_RESULTS)/6_final.gds

CHECK_FLOORPLAN = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Lane stages
lane-synth:
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

lane-floorplan: lane-synth
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" floorplan

lane-gp: lane-floorplan
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(LANE_RESULTS)/3_3_place_gp.odb

lane-place: lane-floorplan
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" place

lane-cts: lane-place
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" cts

lane-route: lane-cts
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" route

lane-final: lane-route
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" finish

# Write the lane views, one openroad session a corner
LANE_VIEW = $(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	SGR_ODB=$(LANE_RESULTS)/6_final.odb SGR_SPEF=$(LANE_RESULTS)/6_final.spef SGR_VIEWS=$(LANE_VIEWS)

lane-abstract: lane-final
	$(MAKE) --no-print-directory $(LANE_VIEWS)/sgr_lane_fast.lib

$(LANE_VIEWS)/sgr_lane_slow.lib: $(LANE_RESULTS)/6_final.odb
	$(LANE_VIEW) RUN_LOG_NAME_STEM=views_slow SGR_CORNER=slow

$(LANE_VIEWS)/sgr_lane_typical.lib: $(LANE_VIEWS)/sgr_lane_slow.lib
	$(LANE_VIEW) RUN_LOG_NAME_STEM=views_typical SGR_CORNER=typical

$(LANE_VIEWS)/sgr_lane_fast.lib: $(LANE_VIEWS)/sgr_lane_typical.lib
	$(LANE_VIEW) RUN_LOG_NAME_STEM=views_fast SGR_CORNER=fast

# Write views of the placed lane, with ideal clocks, for the top's synthesis
# and early checks in CI, which don't route the lane
LANE_PLACE_VIEWS = $(LANE_WORK)/place_views

lane-place-views: lane-place
	for corner in slow typical fast; do \
		$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
			SGR_ODB=$(LANE_RESULTS)/3_place.odb SGR_SPEF= SGR_VIEWS=$(LANE_PLACE_VIEWS) \
			RUN_LOG_NAME_STEM=place_views_$$corner SGR_CORNER=$$corner || exit 1; \
	done

# Top stages
TOP_LANE_VIEWS ?= lane-abstract

top-synth: $(TOP_LANE_VIEWS)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" floorplan

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" place

top-cts: top-place
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" cts

top-route: top-cts
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" route

top-final: top-route
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" finish

# Run one stage again without the dependency checks, for example
# make top-do STAGE=place, when only that stage's settings changed
lane-do:
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-$(STAGE)

top-do:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-$(STAGE)

# Timing ECO on a level's routed database (flow/scripts/eco.tcl): repair on
# the layout's parasitics (sign-off's when ECO_SPEF_DIR names them, else an
# extraction in a session of its own, flow/scripts/eco_extract.tcl), route
# the touched nets again, then finish and GDS from the repaired database.
# ECO_IN is the database that the ECO repairs (the route stage's
# 5_3_fillcell, which stays as it is, or an earlier ECO's output) and
# ECO_OUT the ECO's stem.
ECO_SPEF_DIR ?=
ECO_REROUTE_ALL ?=
ECO_END_ITER ?=
ECO_IN ?= 5_3_fillcell
ECO_OUT ?= 5_4_eco
ECO_CLOCK_SLEW ?=
# The clock steps that a pass runs, of late (flow/scripts/eco_clock_late.tcl),
# sram (eco_sram_clocks.tcl) and window (eco_clock_window.tcl), each as the
# level's settings give it
ECO_CLOCK_STEPS ?= late sram window
ECO_VARS = SGR_ECO_IN=$(ECO_IN) SGR_ECO_OUT=$(ECO_OUT) SGR_ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	SGR_ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) SGR_ECO_END_ITER=$(ECO_END_ITER) \
	SGR_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) $(if $(ECO_NO_DELAY_PINS),SGR_ECO_DELAY_PINS= SGR_ECO_SKEW_PINS=) \
	$(if $(filter late,$(ECO_CLOCK_STEPS)),,SGR_ECO_CLOCK_LATE=) \
	$(if $(filter sram,$(ECO_CLOCK_STEPS)),,SGR_ECO_SRAM_CLOCKS=) \
	$(if $(filter window,$(ECO_CLOCK_STEPS)),,SGR_ECO_CLOCK_WINDOW=)
ECO_EXTRACT = $(if $(ECO_SPEF_DIR),,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	RUN_LOG_NAME_STEM=$(ECO_OUT)_extract $(ECO_VARS))
ECO_RUN = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(ECO_OUT) $(ECO_VARS)

# The ECO's detailed route (flow/scripts/eco_route.tcl), in sessions of its
# own: an attempt that stops on a pin without access point (DRT-1231) lists
# the pin in STEM_access.txt, and the next attempt routes that pin's net
# again too. Any other stop, or ECO_ROUTE_TRIES attempts without a route,
# fails the pass. The log of the attempt that routed is copied to
# STEM_route.log, which holds the pass's report after its route.
ECO_ROUTE_TRIES ?= 4
# A file of pins whose nets every attempt routes again from the start: the
# scan pins on which the router stopped with DRT-1231 in earlier ECO routes
# of the top, each stop costing an attempt of about 20 minutes
ECO_ACCESS_PINS ?=
ECO_ROUTE = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl $(ECO_VARS)
# $(1): the level's flow command, $(2): its results, $(3): its logs
eco_route = rm -f $(2)/$(ECO_OUT)_access.txt $(3)/$(ECO_OUT)_route.log; \
	$(if $(ECO_ACCESS_PINS),cp $(ECO_ACCESS_PINS) $(2)/$(ECO_OUT)_access.txt;) \
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
		if $(1) DONT_USE_CELLS="$(DONT_USE_BASE)" $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(ECO_OUT)_route_$$try; then \
			cp $(3)/$(ECO_OUT)_route_$$try.log $(3)/$(ECO_OUT)_route.log; \
			echo "ECO route: routed at attempt $$try"; exit 0; \
		fi; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(3)/$(ECO_OUT)_route_$$try.log | head -n 1); \
		if [ -z "$$pin" ]; then echo "ECO route: attempt $$try stopped, not on DRT-1231"; exit 1; fi; \
		if grep -qxF "$$pin" $(2)/$(ECO_OUT)_access.txt 2>/dev/null; then \
			echo "ECO route: attempt $$try stopped again on $$pin"; exit 1; fi; \
		echo "ECO route: attempt $$try stopped on $$pin without access point; its net is routed again"; \
		echo "$$pin" >> $(2)/$(ECO_OUT)_access.txt; \
	done; \
	echo "ECO route: no route in $(ECO_ROUTE_TRIES) attempts"; exit 1

# One ECO pass, without finish
lane-eco-pass:
	$(if $(ECO_EXTRACT),$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(ECO_EXTRACT))
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(ECO_RUN)
	$(call eco_route,$(LANE_ORFS),$(LANE_RESULTS),$(LANE_LOGS))

top-eco-pass:
	$(if $(ECO_EXTRACT),$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(ECO_EXTRACT))
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(ECO_RUN)
	$(call eco_route,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_LOGS))

# One ECO pass, then finish and GDS from its database
lane-eco: lane-eco-pass
	cp $(LANE_RESULTS)/$(ECO_OUT).odb $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-finish do-gds

top-eco: top-eco-pass
	$(MAKE) --no-print-directory top-eco-finish

top-eco-finish:
	cp $(TOP_RESULTS)/$(ECO_OUT).odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-finish do-gds

# The top as signed off: the routed top after one or two ECO passes, which
# run again whenever the route stage has written a new database. Each pass
# splits the clock leaves over the slew limit (flow/scripts/eco_clock_split.tcl),
# repairs design rules, setup and hold on the parasitics of its input, and
# routes the nets that it touched again, with every other wire kept. The
# second pass repairs on the first pass's wires: a cell that an ECO adds has
# no parasitics until it is routed. top_route_08's first ECO, routed
# incrementally in one session, stopped in the router's third pass on a scan
# input without an access point (DRT-1231), and top_route_09 and 10 routed
# every net again (ECO_REROUTE_ALL = 1), which took as long as the route
# stage; the route's attempts (eco_route above) now meet that stop.
TOP_ECO_ODB = $(TOP_RESULTS)/5_6_eco.odb
TOP_LOGS = $(TOP_WORK)/logs/asap7/sgr_top/base

# Pass 1: every clock step, the skew and delay pins, and the repairs, on
# the route stage's wires
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb
	$(MAKE) --no-print-directory top-eco-pass ECO_IN=5_3_fillcell ECO_OUT=5_4_eco \
		ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_ACCESS_PINS=$(TOP_ECO_ACCESS_PINS)

# Pass 2, on pass 1's routed wires and their extraction: one stage of the
# field gate's skew chain taken out, the clock window, and the repairs. The
# clock window of pass 1 judged the tree on estimates of the nets that the
# steps before it had made; pass 2 judges it on the extraction, where the
# field gate's registers set the latest arrival (runs/top_route_16.rst).
$(TOP_RESULTS)/5_5_eco.odb: $(TOP_RESULTS)/5_4_eco.odb
	$(MAKE) --no-print-directory top-eco-pass ECO_IN=5_4_eco ECO_OUT=5_5_eco \
		ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_NO_DELAY_PINS=1 ECO_CLOCK_STEPS=window \
		ECO_ACCESS_PINS=$(TOP_ECO_ACCESS_PINS) $(TOP_ECO_PASS2)

# Pass 3 runs only when pass 2, on the extraction after its route, leaves a
# setup miss or less hold slack than TOP_ECO_HOLD_FLOOR ps ("worst slack
# max" below 0 or "min" below the floor after "ECO after:" in its route log;
# a log without both lines counts as a miss). Hold across a lane's edge
# reads worse flat than against the lane's timing model: on top_route_16,
# pass 2 left u_merge.status_q[23] from u_lane2 at +0.4 ps and make
# flat-timing read -3.7 ps there. Otherwise pass 2's database is finished
# and signed off as it is.
#
# Pass 3 repairs hold on pass 2's routed wires and keeps the clock as pass 2
# left it. It runs no setup repair (margin 0, setup being met) and no design
# repair: in a pass that edits no net before its repairs, the resizer worked
# from global routes, and on top_route_16's pass 2 database setup repair
# crashed twice (signal 11 in the global router) and design repair after
# hold repair stopped on RSZ-0074 (runs/top_route_16.rst).
TOP_ECO_HOLD_FLOOR = 5
eco_met = awk -v floor=$(TOP_ECO_HOLD_FLOOR) '/^ECO after:/ {after = 1; next} \
	after && /^worst slack max / {count++; if ($$4 + 0 < 0) miss = 1} \
	after && /^worst slack min / {count++; if ($$4 + 0 < floor) miss = 1} \
	END {exit !(count == 2 && !miss)}' $(1)

$(TOP_ECO_ODB): $(TOP_RESULTS)/5_5_eco.odb
	if $(call eco_met,$(TOP_LOGS)/5_5_eco_route.log); then \
		echo "ECO: pass 2 meets setup and the hold floor after its route; no third pass"; \
		$(MAKE) --no-print-directory top-eco-finish ECO_OUT=5_5_eco && cp $(TOP_RESULTS)/5_5_eco.odb $@; \
	else \
		$(MAKE) --no-print-directory top-eco ECO_IN=5_5_eco ECO_OUT=5_6_eco \
			ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_NO_DELAY_PINS=1 ECO_CLOCK_STEPS= \
			ECO_ACCESS_PINS=$(TOP_ECO_ACCESS_PINS) SGR_ECO_SETUP_MARGIN=0 SGR_ECO_REPAIR_DESIGN=0; \
	fi

# Settings of pass 2. The field gate's chain of two BUFx24 (about 45 ps at
# SS, SGR_ECO_SKEW_PINS in the configuration) put the field registers
# latest: on top_route_15 they came at up to 514.9 ps at SS in the ECO's
# measure, against the merge's earliest group registers at 391.3 ps. The
# paths into them kept 21.5 ps of setup slack at least, and
# u_fields.msg_valid, the end of the merge's tightest paths, is not behind
# the gate, so one stage comes out (about 22 ps). The clock window then
# keeps core_clk's registers within 90 ps of the latest at SS, against the
# specification's 100 ps, with 10 ps of setup slack kept on the paths that
# a slowed leaf launches, and a buffer of its own, after the leaf so that
# the parent's net keeps its extraction, for a leaf with 15 ps of that slack
# to give: a buffer after a leaf of the merge's group clock added 14 to
# 18 ps, and the two earliest such leaves, 11 ps under the floor, had less
# than 20 ps each to give (runs/top_route_16.rst). Pass 1, whose earlier
# steps' nets were estimates,
# keeps 20 and 60 ps there and puts the buffer in front of the leaf.
TOP_ECO_PASS2 = SGR_ECO_SKEW_BYPASS=u_fields.u_fields_icg.u_icg/CLK 'SGR_ECO_CLOCK_WINDOW=core_clk 90' \
	SGR_ECO_CLOCK_WINDOW_SETUP=10 SGR_ECO_CLOCK_WINDOW_ROOM=15 SGR_ECO_CLOCK_WINDOW_AFTER=1

# The skew bypass's guards seen to stop the ECO on a bad input, on the
# routed lane with its sign-off parasitics, as a dry run that writes no
# database: a pin that matches nothing (FLW-0960) and a register's data pin,
# which a logic gate drives (FLW-0961). Needs the routed lane and a lane
# sign-off run (build/signoff/sgr_lane/parasitics).
ECO_BAD_LOG = $(LANE_LOGS)/eco_bypass_bad.log
eco-bypass-bad:
	@for case in "no_such_cell/CLK:960" "u_block_lock.slip_wait*/D:961"; do \
		pin=$${case%:*}; code=$${case##*:}; \
		$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
			RUN_LOG_NAME_STEM=eco_bypass_bad SGR_ECO_IN=6_final SGR_ECO_OUT=eco_bypass_bad \
			SGR_ECO_SPEF_DIR=$(CURDIR)/$(BUILD)/signoff/sgr_lane/parasitics SGR_ECO_DRY_RUN=1 \
			"SGR_ECO_SKEW_BYPASS=$$pin" > /dev/null 2>&1 && { echo "eco-bypass-bad: $$pin was taken"; exit 1; }; \
		grep -q "FLW-0$$code" $(ECO_BAD_LOG) || { echo "eco-bypass-bad: $$pin did not stop on FLW-0$$code"; exit 1; }; \
		echo "eco-bypass-bad: $$pin stops the ECO with FLW-0$$code"; \
	done

# Clock leaves whose clock pins read more than this slew in ps at SS are
# split; sign-off's limit is 60 ps at TT, and the top's clock slews at SS and
# TT differed by at most 3 ps in top_route_07
TOP_ECO_CLOCK_SLEW = 55
# The scan pins whose lack of an access point stopped the ECO routes of
# top_route_13 to 15 (flow/sgr_top/eco_access_pins.txt)
TOP_ECO_ACCESS_PINS = $(CURDIR)/flow/sgr_top/eco_access_pins.txt

top-signed: top-final
	$(MAKE) --no-print-directory $(TOP_ECO_ODB)

# Global route of the placed top with a few passes, to judge a floorplan or
# placement change before the clock tree (flow/scripts/grt_probe.tcl)
TOP_PROBE_DB ?= $(TOP_RESULTS)/3_place.odb
top-grt-probe:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_probe.tcl \
		RUN_LOG_NAME_STEM=grt_probe SGR_ODB=$(TOP_PROBE_DB) SGR_REPORT=$(TOP_WORK)/grt_probe.rpt

# Start a level again from its floorplan
lane-clean-floorplan:
	$(LANE_ORFS) clean_floorplan clean_place

top-clean-floorplan:
	$(TOP_ORFS) clean_floorplan clean_place

# Report placed timing at both corners, cells and the SLVT share
lane-report:
	$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=report_place SGR_ODB=$(LANE_RESULTS)/3_place.odb

top-report:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=report_place SGR_ODB=$(TOP_RESULTS)/3_place.odb

# Check constraints, placement and supplies of the placed lane in each mode
lane-ci-checks: lane-place
	for mode in func shift; do \
		$(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
			RUN_LOG_NAME_STEM=ci_checks_$$mode SGR_MODE=$$mode SGR_ODB=$(LANE_RESULTS)/3_place.odb || exit 1; \
	done

# The checks must fail on a lane that breaks them
lane-ci-checks-bad:
	@if $(LANE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks_bad SGR_MODE=func SGR_ODB=$(CURDIR)/tests/cases/floorplan/bad_lane.def; then \
		echo "ci_checks passed the bad lane"; exit 1; \
	else \
		echo "ci_checks failed the bad lane, as it must"; \
	fi

# Check each placed level against its floorplan and scan targets
lane-check: lane-place
	CHECK_LEVEL=sgr_lane CHECK_STAGE=placed CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_CONFIG=flow/sgr_lane/config.mk \
		CHECK_CHAINS=$(LANE_RESULTS)/scan_chains.txt $(CHECK_FLOORPLAN)

top-check: top-place
	CHECK_LEVEL=sgr_top CHECK_STAGE=placed CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/sgr_top/config.mk \
		CHECK_CHAINS=$(TOP_RESULTS)/scan_chains.txt CHECK_LANE_DB=$(LANE_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# The floorplan check must fail on a lane that misses its targets
lane-check-bad:
	@if CHECK_LEVEL=sgr_lane CHECK_STAGE=placed CHECK_DB=tests/cases/floorplan/bad_lane.def \
		CHECK_CONFIG=tests/cases/floorplan/bad_lane.mk CHECK_CHAINS=tests/cases/floorplan/bad_lane_chains.txt \
		$(CHECK_FLOORPLAN); then \
		echo "check_floorplan passed the bad lane"; exit 1; \
	else \
		echo "check_floorplan failed the bad lane, as it must"; \
	fi

# Check each routed level against the same targets, its wires' layers, the
# SLVT share and, at the top, the M7 reservation. These read the databases
# as they stand and start no stage of the flow.
LANE_LAYOUT_DB ?= $(LANE_RESULTS)/6_final.odb
TOP_LAYOUT_DB ?= $(TOP_RESULTS)/6_final.odb

lane-layout-check:
	CHECK_LEVEL=sgr_lane CHECK_STAGE=routed CHECK_DB=$(LANE_LAYOUT_DB) CHECK_CONFIG=flow/sgr_lane/config.mk \
		CHECK_CHAINS=$(LANE_RESULTS)/scan_chains.txt $(CHECK_FLOORPLAN)

top-layout-check:
	CHECK_LEVEL=sgr_top CHECK_STAGE=routed CHECK_DB=$(TOP_LAYOUT_DB) CHECK_CONFIG=flow/sgr_top/config.mk \
		CHECK_CHAINS=$(TOP_RESULTS)/scan_chains.txt CHECK_LANE_DB=$(LANE_LAYOUT_DB) $(CHECK_FLOORPLAN)

# The layout check must fail each bad routed case on every item that the case
# breaks, and a database without wires when it is checked as routed
LAYOUT_CASES = tests/cases/floorplan
LAYOUT_CHECK_DIR = $(BUILD)/layout_check
BAD_LANE_ITEMS = utilization outline slvt_share supply_layers wires signal_layers
BAD_TOP_ITEMS = outline slvt_share pin_sides lane_row lane_channels lane_database slvt_share_design supply_layers \
	wires signal_layers m7_reserved_tracks m7_free_tracks
UNROUTED_ITEMS = wires signal_layers
# A lane of the planned area and aspect but another width and height
BAD_OUTLINE_ITEMS = outline
# Placed tops with the port band: a port without buffer, an M5 strap under
# lane 2 and a rail without a via stack in one, a buffer 5 um off its lane
# pin in the other, whose lane row, straps and rails must pass
BAD_BAND_ITEMS = port_buffers band_straps band_supply
BAD_BAND_PASSES = lane_row lane_channels
BAD_FAR_ITEMS = port_buffers
BAD_FAR_PASSES = lane_row lane_channels band_straps band_supply
expect_failures = $(CHECK_FLOORPLAN) > $(LAYOUT_CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	tail -n 1 $(LAYOUT_CHECK_DIR)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed $(1)"; exit 1; fi; \
	for item in $(2); do \
		grep -q "^FAIL $$item:" $(LAYOUT_CHECK_DIR)/$(1).log || { echo "check_floorplan did not fail $$item on $(1)"; exit 1; }; \
	done; \
	for item in $(3); do \
		grep -q "^PASS $$item:" $(LAYOUT_CHECK_DIR)/$(1).log || { echo "check_floorplan did not pass $$item on $(1)"; exit 1; }; \
	done; \
	echo "check_floorplan failed $(1) on $(2)$(if $(3), and passed $(3)), as it must"

layout-check-bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)/cases
	@tclsh $(LAYOUT_CASES)/bad_layout.tcl $(LAYOUT_CHECK_DIR)/cases
	@for file in bad_lane_routed.def bad_lane_outline.def bad_top_routed.def bad_top_lane.lef bad_top_band.def bad_top_far.def; do \
		cmp $(LAYOUT_CHECK_DIR)/cases/$$file $(LAYOUT_CASES)/$$file || { echo "$$file differs from its generator's output"; exit 1; }; \
	done
	@CHECK_LEVEL=sgr_lane CHECK_STAGE=routed CHECK_DB=$(LAYOUT_CASES)/bad_lane_routed.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_lane.mk CHECK_CHAINS=$(LAYOUT_CASES)/bad_lane_chains.txt \
		$(call expect_failures,bad_lane_routed,$(BAD_LANE_ITEMS))
	@CHECK_LEVEL=sgr_top CHECK_STAGE=routed CHECK_DB=$(LAYOUT_CASES)/bad_top_routed.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_top.mk CHECK_LANE_DB=$(LAYOUT_CASES)/bad_lane_routed.def \
		CHECK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LAYOUT_CASES)/bad_top_lane.lef" \
		$(call expect_failures,bad_top_routed,$(BAD_TOP_ITEMS))
	@CHECK_LEVEL=sgr_lane CHECK_STAGE=routed CHECK_DB=$(LAYOUT_CASES)/bad_lane.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_lane.mk CHECK_CHAINS=$(LAYOUT_CASES)/bad_lane_chains.txt \
		$(call expect_failures,bad_lane_unrouted,$(UNROUTED_ITEMS))
	@CHECK_LEVEL=sgr_lane CHECK_STAGE=placed CHECK_DB=$(LAYOUT_CASES)/bad_lane_outline.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_lane.mk CHECK_CHAINS=$(LAYOUT_CASES)/bad_lane_chains.txt \
		$(call expect_failures,bad_lane_outline,$(BAD_OUTLINE_ITEMS))
	@CHECK_LEVEL=sgr_top CHECK_STAGE=placed CHECK_DB=$(LAYOUT_CASES)/bad_top_band.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_top.mk CHECK_LEFS=$(LAYOUT_CASES)/bad_top_lane.lef \
		$(call expect_failures,bad_top_band,$(BAD_BAND_ITEMS),$(BAD_BAND_PASSES))
	@CHECK_LEVEL=sgr_top CHECK_STAGE=placed CHECK_DB=$(LAYOUT_CASES)/bad_top_far.def \
		CHECK_CONFIG=$(LAYOUT_CASES)/bad_top.mk CHECK_LEFS=$(LAYOUT_CASES)/bad_top_lane.lef \
		$(call expect_failures,bad_top_far,$(BAD_FAR_ITEMS),$(BAD_FAR_PASSES))

# Hold each level's constraints to its limits before routing
lane-early: lane-place
	signoff run signoff/sgr_lane.toml --early $(LANE_RESULTS)/3_place.odb

top-early: top-synth
	signoff run signoff/sgr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_VIEWS)

# The top's synthesis and early check in CI, on the placed lane's views and in
# a work area of its own
ci-top-early:
	$(MAKE) --no-print-directory top-early TOP_LANE_VIEWS=lane-place-views \
		LANE_VIEWS=$(LANE_PLACE_VIEWS) TOP_WORK=$(FLOW_ROOT)/ci_top

# The lane through placement, with every check that CI runs on it
ci-flow: lane-place
	$(MAKE) --no-print-directory lane-ci-checks lane-ci-checks-bad lane-early lane-check lane-check-bad layout-check-bad

.PHONY: lane-synth lane-floorplan lane-gp lane-place lane-cts lane-route lane-final lane-abstract lane-place-views ci-top-early top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: eco-bypass-bad top-signed lane-eco-pass top-eco-pass top-eco-finish top-grt-probe lane-do top-do lane-clean-floorplan top-clean-floorplan lane-report top-report
.PHONY: lane-ci-checks lane-ci-checks-bad lane-check top-check lane-check-bad lane-layout-check top-layout-check layout-check-bad
.PHONY: lane-early top-early ci-flow

# flow/scripts/lane_abstract.tcl must refuse an abstract whose obstructions
# do not cover those of the top's lane master (tests/cases/flow)
top-abstract-bad:
	@echo 'proc env_var_exists_and_non_empty {v} { expr {[info exists ::env($$v)] && $$::env($$v) ne ""} }; read_db $(TOP_RESULTS)/3_place.odb; source flow/scripts/lane_abstract.tcl' > $(TOP_WORK)/abstract_bad.tcl
	@if SGR_LANE_LEF=$(CURDIR)/tests/cases/flow/lane_abstract_narrow.lef openroad -exit -no_init -no_splash $(TOP_WORK)/abstract_bad.tcl > $(TOP_WORK)/abstract_bad.log 2>&1; \
	then echo "top-abstract-bad: FAIL, the narrow abstract was taken"; exit 1; fi
	@grep -q "FLW-0931" $(TOP_WORK)/abstract_bad.log || { echo "top-abstract-bad: FAIL, no FLW-0931"; exit 1; }
	@echo "top-abstract-bad: PASS, $$(grep -o 'FLW-0931.*' $(TOP_WORK)/abstract_bad.log | head -1)"
