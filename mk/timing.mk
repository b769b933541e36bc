# Flat timing, clock trees and Gray buses across both levels

TIMING_DIR := $(BUILD)/timing
TIMING_JOBS ?= 2
TIMING_STA := sta -no_init -no_splash -exit

# Final netlists and parasitics from the signoff runs of each level
TIMING_LANE_RUN ?= $(BUILD)/signoff/sgr_lane
TIMING_TOP_RUN ?= $(BUILD)/signoff/sgr_top
TIMING_LANE_NETLIST ?= $(TIMING_LANE_RUN)/layout/final.v
TIMING_TOP_NETLIST ?= $(TIMING_TOP_RUN)/layout/final.v
TIMING_SPEF_slow := SS
TIMING_SPEF_fast := FF

# Liberty of one corner: the platform's LVT and SLVT lists and the SRAM
TIMING_VT := LVT SLVT
TIMING_LIST_slow := WC_NLDM_LIB_FILES
TIMING_LIST_fast := BC_NLDM_LIB_FILES
TIMING_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
timing_libs = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sgr_top/config.mk \
	ASAP7_USE_VT="$(TIMING_VT)" print-$(TIMING_LIST_$(1)) 2>/dev/null | sed -n 's/^$(TIMING_LIST_$(1)): //p') $(TIMING_SRAM_LIB)

# Environment of one session: script, mode, corner, report, and any extra
# parasitics as pairs of instance and file, read after the others
timing_session = TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_REPORT=$(4) TIMING_EXTRA_SPEF="$(5)" \
	TIMING_LIBS="$(call timing_libs,$(3))" \
	TIMING_LANE_NETLIST=$(TIMING_LANE_NETLIST) TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	TIMING_LANE_SPEF=$(TIMING_LANE_RUN)/parasitics/$(TIMING_SPEF_$(3)).spef \
	TIMING_TOP_SPEF=$(TIMING_TOP_RUN)/parasitics/$(TIMING_SPEF_$(3)).spef \
	$(TIMING_STA) scripts/$(1).tcl

# Run one session into its log and keep its exit status, so that every
# session runs before the verdict
timing_run = @mkdir -p $(dir $(5)); \
	test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set" > $(5).log; echo 2 > $(5).status; exit 0; }; \
	start=$$(date +%s); \
	$(call timing_session,$(1),$(2),$(3),$(4),$(6)) 2>&1 | tee $(5).log; \
	echo $${PIPESTATUS[0]} > $(5).status; \
	echo "$(1) $(2) $(3): $$(( $$(date +%s) - start )) s"

# Pass only when every session exited 0 and printed PASS last
timing_verdict = @failed=0; \
	for run in $(2); do \
	    verdict=$$(tail -n 1 $$run.log 2>/dev/null); \
	    if [ "$$(cat $$run.status 2>/dev/null)" != 0 ] || [ "$${verdict\#\#*: }" != PASS ]; then failed=1; fi; \
	    echo "$(1): $$run: $${verdict:-no output}"; \
	done; \
	if [ $$failed = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi

TIMING_MODES := func shift
TIMING_CORNERS := slow fast
TIMING_FLAT_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/flat/$(mode)_$(corner)))
TIMING_CLOCK_RUNS := $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock/$(corner))
TIMING_GRAY_RUNS := $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/gray/$(corner))
TIMING_GRAY_REPORT := $(TIMING_DIR)/gray_bus_report.txt

.PHONY: flat-timing clock-report gray-bus-report gray-bus-doc gray-bus-doc-bad timing-scripts-bad timing-force

# Setup and hold of the flat design in every mode and corner
flat-timing:
	@rm -f $(addsuffix .status,$(TIMING_FLAT_RUNS))
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addsuffix .status,$(TIMING_FLAT_RUNS))
	$(call timing_verdict,flat-timing,$(TIMING_FLAT_RUNS))

$(TIMING_DIR)/flat/%.status: timing-force
	$(call timing_run,flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)/$*.rpt,$(@D)/$*)

# core_clk and rx_clk insertion and skew, and the SRAM clock pins
clock-report:
	@rm -f $(addsuffix .status,$(TIMING_CLOCK_RUNS))
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addsuffix .status,$(TIMING_CLOCK_RUNS))
	$(call timing_verdict,clock-report,$(TIMING_CLOCK_RUNS))

$(TIMING_DIR)/clock/%.status: timing-force
	$(call timing_run,clock_report,func,$*,$(@D)/$*.rpt,$(@D)/$*)

# Delay and spread of the eight Gray buses, the hand-off report
gray-bus-report:
	@rm -f $(addsuffix .status,$(TIMING_GRAY_RUNS)) $(TIMING_GRAY_REPORT)
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addsuffix .status,$(TIMING_GRAY_RUNS))
	@cat $(addsuffix .rpt,$(TIMING_GRAY_RUNS)) > $(TIMING_GRAY_REPORT) 2>/dev/null || true
	@echo "gray-bus-report: wrote $(TIMING_GRAY_REPORT)"
	$(call timing_verdict,gray-bus-report,$(TIMING_GRAY_RUNS))

$(TIMING_DIR)/gray/%.status: timing-force
	$(call timing_run,gray_bus_report,func,$*,$(@D)/$*.rpt,$(@D)/$*)

# Hand-off page of the Gray buses from the last gray-bus-report. Name the run
# that built the databases, for example GRAY_BUS_RUN=top_route_09.
GRAY_BUS_RUN ?=
GRAY_BUS_DOC := doc/gray_bus.rst
gray_bus_doc = python3 scripts/gray_bus_doc.py --report $(1) --run "$(3)" --target "make gray-bus-doc" \
	--slow-log $(TIMING_DIR)/gray/slow.log --fast-log $(TIMING_DIR)/gray/fast.log --out $(2)

gray-bus-doc:
	$(call gray_bus_doc,$(TIMING_GRAY_REPORT),$(GRAY_BUS_DOC),$(GRAY_BUS_RUN))

# The page must not be written from a missing report, nor from one that lacks
# u_lane3's read pointer at FF
GRAY_DOC_BAD_DIR := $(TIMING_DIR)/bad/gray_doc
gray-bus-doc-bad:
	@rm -rf $(GRAY_DOC_BAD_DIR)
	@mkdir -p $(GRAY_DOC_BAD_DIR)
	@test -s $(TIMING_GRAY_REPORT) || { echo "gray-bus-doc-bad: there is no $(TIMING_GRAY_REPORT) to cut; run make gray-bus-report"; echo "gray-bus-doc-bad: FAIL"; exit 1; }
	@awk '/^u_lane3 read pointer, fast corner/ {skip = 1} !skip {print} skip && /^Spread / {skip = 0}' \
	    $(TIMING_GRAY_REPORT) > $(GRAY_DOC_BAD_DIR)/cut.txt
	@failed=0; \
	for case in "missing:there is no Gray-bus report" "cut:the report has no u_lane3 read pointer at the fast corner"; do \
	    name=$${case%%:*}; pattern=$${case#*:}; \
	    $(call gray_bus_doc,$(GRAY_DOC_BAD_DIR)/$$name.txt,$(GRAY_DOC_BAD_DIR)/$$name.rst,bad_case) > $(GRAY_DOC_BAD_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status != 0 ] && [ ! -e $(GRAY_DOC_BAD_DIR)/$$name.rst ] && grep -q -- "$$pattern" $(GRAY_DOC_BAD_DIR)/$$name.log; then \
	        echo "gray-bus-doc-bad: $$name report refused, as it must: $$(grep -m 1 -- "$$pattern" $(GRAY_DOC_BAD_DIR)/$$name.log)"; \
	    else \
	        echo "gray-bus-doc-bad: $$name report not refused (status $$status, see $(GRAY_DOC_BAD_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed = 0 ]; then echo "gray-bus-doc-bad: PASS"; else echo "gray-bus-doc-bad: FAIL"; exit 1; fi

# Each script must report FAIL, and name the fault, on a bad input: a read
# pointer bit loaded at its first stage in u_lane2, and the root of u_lane1's
# rx_clk tree loaded
TIMING_BAD_DIR := $(TIMING_DIR)/bad
TIMING_BAD_GRAY := u_lane2 tests/cases/timing/late_gray_bit.spef
TIMING_BAD_CLOCK := u_lane1 tests/cases/timing/slow_rx_root.spef
TIMING_BAD_RUNS := $(TIMING_BAD_DIR)/flat_timing $(TIMING_BAD_DIR)/clock_report $(TIMING_BAD_DIR)/gray_bus_report
timing-scripts-bad:
	@rm -f $(addsuffix .status,$(TIMING_BAD_RUNS))
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addsuffix .status,$(TIMING_BAD_RUNS))
	@failed=0; \
	for expected in \
	    "flat_timing:FAIL setup slack .* in path delay at u_lane2/u_write.u_rd_gray_sync.sync_meta\[2\]" \
	    "clock_report:FAIL rx_clk1 (u_lane1/rx_clk) insertion" \
	    "gray_bus_report:FAIL u_lane2 read pointer delay .* at bit 2 "; do \
	    run=$${expected%%:*}; pattern=$${expected#*:}; log=$(TIMING_BAD_DIR)/$$run.log; \
	    if [ "$$(cat $(TIMING_BAD_DIR)/$$run.status 2>/dev/null)" = 1 ] && grep -q -- "$$pattern" $$log; then \
	        echo "timing-scripts-bad: $$run failed the bad input, as it must: $$(grep -m 1 -- "$$pattern" $$log)"; \
	    else \
	        echo "timing-scripts-bad: $$run did not report the bad input (status $$(cat $(TIMING_BAD_DIR)/$$run.status 2>/dev/null), see $$log)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed = 0 ]; then echo "timing-scripts-bad: PASS"; else echo "timing-scripts-bad: FAIL"; exit 1; fi

$(TIMING_BAD_DIR)/flat_timing.status: timing-force
	$(call timing_run,flat_timing,func,slow,$(@D)/flat_timing.rpt,$(@D)/flat_timing,$(TIMING_BAD_GRAY))

$(TIMING_BAD_DIR)/clock_report.status: timing-force
	$(call timing_run,clock_report,func,slow,$(@D)/clock_report.rpt,$(@D)/clock_report,$(TIMING_BAD_CLOCK))

$(TIMING_BAD_DIR)/gray_bus_report.status: timing-force
	$(call timing_run,gray_bus_report,func,slow,$(@D)/gray_bus_report.rpt,$(@D)/gray_bus_report,$(TIMING_BAD_GRAY))

timing-force:
