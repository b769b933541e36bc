# Project tests of the whole design: short markers, overrun, four-state

OWN_BUILD := $(BUILD)/own_tests
OWN_THREADS := 3
OWN_TIMEOUT_S := 150
# OWN_RTL_ROOT can name a patched copy of rtl/, as an ECO run makes
OWN_RTL_ROOT ?= rtl
OWN_RTL_DIRS := $(addprefix $(OWN_RTL_ROOT)/,common lane order top)
OWN_RTL := $(sort $(foreach dir,$(OWN_RTL_DIRS),$(wildcard $(dir)/*.sv)))
OWN_LANE_SOURCE := $(OWN_RTL_ROOT)/lane/sgr_lane.sv
OWN_SRAM_MODEL := $(OWN_BUILD)/models/fakeram_256x128.v
OWN_MODELS := $(OWN_SRAM_MODEL) tests/models/ICGx1_ASAP7_75t_L.v
OWN_SUMMARY := '^[1-9][0-9]* passed, 0 failed$$'

$(OWN_SRAM_MODEL): scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(OWN_BUILD)/models

.PHONY: own-tests own-tests-fault short-marker-test overrun-test four-state-test
.PHONY: short-marker-test-fault overrun-test-fault four-state-test-fault short-marker-build

own-tests: short-marker-test overrun-test four-state-test

own-tests-fault: short-marker-test-fault overrun-test-fault four-state-test-fault

# Short-marker build
# The lane and the bench package are compiled from copies with AM_INTERVAL
# at 256, because the installed Verilator (5.046) rejects a defparam with
# more than one dot, such as dut.u_lane0.AM_INTERVAL. The testbench checks the
# value in every lane instance. The lane depth is the lane's own default,
# read from its source at every build.
SHORT_MARKER_INTERVAL := 256
SHORT_MARKER_DIR := $(OWN_BUILD)/short_marker
SHORT_MARKER_VECTORS := $(SHORT_MARKER_DIR)/vectors
SHORT_MARKER_PACKAGE := $(SHORT_MARKER_DIR)/tb/sgr_tb_pkg.sv
SHORT_MARKER_LANE := $(SHORT_MARKER_DIR)/rtl/sgr_lane.sv
SHORT_MARKER_RTL := $(filter-out $(OWN_LANE_SOURCE),$(OWN_RTL)) $(SHORT_MARKER_LANE)
SHORT_MARKER_SIM := $(SHORT_MARKER_DIR)/obj/Vshort_marker_tb
SHORT_MARKER_TB := $(filter-out tb/sgr_tb_pkg.sv tb/sgr_top_tb.sv,$(wildcard tb/*.sv)) tests/short_marker/short_marker_tb.sv
OWN_LANE_DEPTH = $(shell sed -n 's/^ *parameter int LANE_DEPTH = \([0-9][0-9]*\).*/\1/p' $(OWN_LANE_SOURCE))

# These three are made at every run and keep their time stamps when unchanged,
# so that they follow OWN_RTL_ROOT and still rebuild only on a change
$(SHORT_MARKER_DIR)/lane_depth: own-tests-always
	@mkdir -p $(@D)
	@depth='$(OWN_LANE_DEPTH)'; \
	if ! [[ "$$depth" =~ ^[0-9]+$$ ]]; then \
	    echo "short-marker: no single LANE_DEPTH default in $(OWN_LANE_SOURCE) (found '$$depth')"; exit 1; \
	fi; \
	echo "short-marker: LANE_DEPTH $$depth from $(OWN_LANE_SOURCE)"; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$depth" ]; then echo "$$depth" > $@; fi

$(SHORT_MARKER_PACKAGE): own-tests-always
	tests/short_marker/short_interval.sh tb/sgr_tb_pkg.sv $(@D) $(SHORT_MARKER_INTERVAL)

$(SHORT_MARKER_LANE): own-tests-always
	tests/short_marker/short_interval.sh $(OWN_LANE_SOURCE) $(@D) $(SHORT_MARKER_INTERVAL)

.PHONY: own-tests-always

$(SHORT_MARKER_VECTORS)/stamp: tests/short_marker/vectors.py $(SHORT_MARKER_DIR)/lane_depth $(wildcard model/*.py)
	rm -rf $(@D)
	python3 tests/short_marker/vectors.py --out $(@D) --lane-depth $$(cat $(SHORT_MARKER_DIR)/lane_depth) \
	    --interval $(SHORT_MARKER_INTERVAL)
	touch $@

# Keep the source list in a file, so that a change of OWN_RTL_ROOT rebuilds
$(SHORT_MARKER_DIR)/sources: own-tests-always
	@mkdir -p $(@D)
	@echo "$(SHORT_MARKER_RTL)" | cmp -s - $@ || echo "$(SHORT_MARKER_RTL)" > $@

$(SHORT_MARKER_SIM): $(SHORT_MARKER_PACKAGE) $(SHORT_MARKER_TB) $(SHORT_MARKER_RTL) $(OWN_MODELS) \
    $(SHORT_MARKER_DIR)/lane_depth $(SHORT_MARKER_DIR)/sources
	@echo "short-marker: building with Verilator, $(OWN_THREADS) jobs"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(OWN_THREADS) \
	    --top-module short_marker_tb -GLANE_DEPTH=$$(cat $(SHORT_MARKER_DIR)/lane_depth) \
	    -Mdir $(SHORT_MARKER_DIR)/obj -o Vshort_marker_tb \
	    $(OWN_MODELS) $(SHORT_MARKER_RTL) $(SHORT_MARKER_PACKAGE) $(SHORT_MARKER_TB) > $(SHORT_MARKER_DIR)/build.log 2>&1 \
	    || { tail -40 $(SHORT_MARKER_DIR)/build.log; exit 1; }

short-marker-build: $(SHORT_MARKER_SIM) $(SHORT_MARKER_VECTORS)/stamp

# Run one test of the short-marker build; $(1) run, $(2) log name, $(3) plusargs,
# $(4) a dash where the run is expected to fail.
# The output is cut at OWN_LOG_LINES, so that a run caught in a loop that
# prints cannot fill the disk before its time-out.
OWN_LOG_LINES := 5000

define short_marker_run
	@mkdir -p $(SHORT_MARKER_DIR)/logs
	@echo "$(2): running $(1) $(3)"
	$(4)@set -o pipefail; timeout $(OWN_TIMEOUT_S) $(SHORT_MARKER_SIM) +test=$(1) +vectors=$(SHORT_MARKER_VECTORS) $(3) \
	    2>&1 | head -n $(OWN_LOG_LINES) | tee $(SHORT_MARKER_DIR)/logs/$(2).log
endef

# The run passes only on a clean exit, a summary with no failure and no error line
define short_marker_verdict
	@log=$(SHORT_MARKER_DIR)/logs/$(1).log; \
	if grep -qE $(OWN_SUMMARY) $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "$(1): passed"; \
	else \
	    echo "$(1): FAILED, see $$log"; exit 1; \
	fi
endef

short-marker-test: short-marker-build
	$(call short_marker_run,short_marker,short-marker-test,)
	$(call short_marker_verdict,short-marker-test)

overrun-test: short-marker-build
	$(call short_marker_run,overrun,overrun-test,+hold_us=40)
	$(call short_marker_verdict,overrun-test)

# A deliberate failure must be reported by the check it is aimed at
define expect_failure
	@log=$(1); \
	if grep -qE $(OWN_SUMMARY) $$log; then \
	    echo "$(2): the test passed on a bad input"; exit 1; \
	fi; \
	if ! grep -qE '$(3)' $$log; then \
	    echo "$(2): the test failed, but not with '$(3)', see $$log"; exit 1; \
	fi; \
	echo "$(2): the test fails on a bad input, as it must:"; \
	grep -E '$(3)|passed, ' $$log | sed 's/^/    /'
endef

# The latest lane three words beyond the tolerance
short-marker-test-fault: short-marker-build
	$(call short_marker_run,short_marker,short-marker-test-fault,+extra_skew_ns=15.36,-)
	$(call expect_failure,$(SHORT_MARKER_DIR)/logs/short-marker-test-fault.log,short-marker-test-fault,FAIL .*(buffer events|deskew drops))

# Lanes held apart for too short a time to overrun
overrun-test-fault: short-marker-build
	$(call short_marker_run,overrun,overrun-test-fault,+hold_us=10,-)
	$(call expect_failure,$(SHORT_MARKER_DIR)/logs/overrun-test-fault.log,overrun-test-fault,FAIL overrun of lane)

# Four-state simulation in Icarus
XPROP_DIR := $(OWN_BUILD)/xprop
XPROP_SIM := $(XPROP_DIR)/four_state_tb.vvp
XPROP_TB := tests/xprop/four_state_tb.sv

$(XPROP_DIR)/sources: own-tests-always
	@mkdir -p $(@D)
	@echo "$(OWN_RTL)" | cmp -s - $@ || echo "$(OWN_RTL)" > $@

$(XPROP_SIM): $(XPROP_TB) $(OWN_RTL) $(OWN_MODELS) $(XPROP_DIR)/sources
	@mkdir -p $(@D)
	@echo "four-state: compiling with Icarus"
	iverilog -g2012 -gsupported-assertions -s four_state_tb -o $@ $(OWN_MODELS) $(OWN_RTL) $(XPROP_TB) \
	    > $(XPROP_DIR)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(XPROP_DIR)/build.log | tail -40; exit 1; }

# Run the four-state test; $(1) log name, $(2) plusargs, $(3) a dash where it is expected to fail
define four_state_run
	@mkdir -p $(XPROP_DIR)/logs
	@echo "$(1): running $(2)"
	$(3)@set -o pipefail; timeout $(OWN_TIMEOUT_S) vvp -n $(XPROP_SIM) $(2) 2>&1 | head -n $(OWN_LOG_LINES) \
	    | tee $(XPROP_DIR)/logs/$(1).log
endef

# The SRAM model prints a warning when its enable, write enable or address is unknown
four-state-test: $(XPROP_SIM)
	$(call four_state_run,four-state-test,)
	@log=$(XPROP_DIR)/logs/four-state-test.log; \
	if grep -qE $(OWN_SUMMARY) $$log && ! grep -qE '^warning: ce_in|FAIL' $$log; then \
	    echo "four-state-test: passed"; \
	else \
	    echo "four-state-test: FAILED, see $$log"; exit 1; \
	fi

# ring_in_valid held unknown after the ring reset
four-state-test-fault: $(XPROP_SIM)
	$(call four_state_run,four-state-test-fault,+unknown_input=ring_in_valid,-)
	$(call expect_failure,$(XPROP_DIR)/logs/four-state-test-fault.log,four-state-test-fault,FAIL ring_out_valid)
