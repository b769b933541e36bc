# Lane partition RTL checks

LANE_RTL_BUILD := $(BUILD)/lane_rtl
LANE_RTL_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SIM_MODELS := tests/models/ICGx1_ASAP7_75t_L.v
LANE_SEEDS := 1 2 3 4
LANE_POWER_UPS := clock_in_reset clock_after_release
LANE_RANDOM_STARTS := 1 2 3 ones
LANE_VERILATOR := verilator --binary --timing --assert --x-initial unique -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
LANE_ICARUS := iverilog -g2012 -gsupported-assertions
LANE_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: lane-test lane-lint lane-common-test lane-unit-test lane-random-start-test lane-four-state-test lane-mutants lane-guard-proof

lane-test: lane-lint lane-common-test lane-unit-test lane-random-start-test lane-four-state-test

# Lint in Verilator, then elaborate in Yosys
lane-lint:
	@test -n "$(FLOW_HOME)" || { echo "lane-lint: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(LANE_RTL_BUILD)
	verilator --lint-only -Wall --top-module sgr_lane tests/lane/lint.vlt $(LANE_RTL_SOURCES) $(LANE_SIM_MODELS)
	yosys -q -l $(LANE_RTL_BUILD)/read.log -p "read_liberty -lib $(LANE_SEQ_LIB); read_slang $(LANE_RTL_SOURCES) --top sgr_lane; hierarchy -check -top sgr_lane; proc; opt; check -assert"
	@echo "lane-lint: clean"

# Wrappers, with the corrected SRAM model
$(LANE_RTL_BUILD)/models/fakeram_256x128.v: scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(LANE_RTL_BUILD)/models

$(LANE_RTL_BUILD)/common/Vcommon_tb: tests/lane/common_tb.sv $(wildcard rtl/common/*.sv) $(LANE_SIM_MODELS) $(LANE_RTL_BUILD)/models/fakeram_256x128.v
	@mkdir -p $(@D)
	$(LANE_VERILATOR) --top-module common_tb -Mdir $(@D) $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

lane-common-test: $(LANE_RTL_BUILD)/common/Vcommon_tb
	$< | tee $(LANE_RTL_BUILD)/common_tb.log; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(LANE_RTL_BUILD)/common_tb.log

# Lane testbench: every seed in both power-up orders in Verilator, then
# random starts, then one four-state run of each order in Icarus
$(LANE_RTL_BUILD)/lane/Vlane_tb: tests/lane/lane_tb.sv $(LANE_RTL_SOURCES) $(LANE_SIM_MODELS)
	@mkdir -p $(@D)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(@D) $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

lane-unit-test: $(LANE_RTL_BUILD)/lane/Vlane_tb
	@for power_up in $(LANE_POWER_UPS); do \
	    for seed in $(LANE_SEEDS); do \
	        log=$(LANE_RTL_BUILD)/lane_tb_$${power_up}_$$seed.log; \
	        echo "lane_tb seed $$seed, $$power_up"; \
	        $< +seed=$$seed +power_up=$$power_up | tee $$log; \
	        test $${PIPESTATUS[0]} -eq 0 || { echo "lane_tb seed $$seed, $$power_up: stopped"; exit 1; }; \
	        grep -q '^[0-9]* passed, 0 failed$$' $$log || { echo "lane_tb seed $$seed, $$power_up: failed"; exit 1; }; \
	    done; \
	done

# Start from random register values, then from all ones, as gate-level runs
# do. Every assertion must hold off until its side has been reset.
lane-random-start-test: $(LANE_RTL_BUILD)/lane/Vlane_tb
	@for power_up in $(LANE_POWER_UPS); do \
	    for start in $(LANE_RANDOM_STARTS); do \
	        if [ $$start = ones ]; then fill="+verilator+rand+reset+1"; else fill="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	        log=$(LANE_RTL_BUILD)/lane_tb_$${power_up}_start_$$start.log; \
	        echo "lane_tb start $$start, $$power_up"; \
	        $< $$fill +seed=1 +power_up=$$power_up | tee $$log; \
	        test $${PIPESTATUS[0]} -eq 0 || { echo "lane_tb start $$start, $$power_up: stopped"; exit 1; }; \
	        grep -q '^[0-9]* passed, 0 failed$$' $$log || { echo "lane_tb start $$start, $$power_up: failed"; exit 1; }; \
	    done; \
	done

$(LANE_RTL_BUILD)/lane_tb.vvp: tests/lane/lane_tb.sv $(LANE_RTL_SOURCES) $(LANE_SIM_MODELS)
	@mkdir -p $(@D)
	$(LANE_ICARUS) -s lane_tb -o $@ $^ 2> $(LANE_RTL_BUILD)/lane_tb_iverilog.log || { cat $(LANE_RTL_BUILD)/lane_tb_iverilog.log; exit 1; }

lane-four-state-test: $(LANE_RTL_BUILD)/lane_tb.vvp
	@for power_up in $(LANE_POWER_UPS); do \
	    log=$(LANE_RTL_BUILD)/lane_tb_icarus_$$power_up.log; \
	    echo "lane_tb four-state, $$power_up"; \
	    vvp -n $< +seed=1 +power_up=$$power_up | tee $$log; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "lane_tb four-state, $$power_up: stopped"; exit 1; }; \
	    grep -q '^[0-9]* passed, 0 failed$$' $$log || { echo "lane_tb four-state, $$power_up: failed"; exit 1; }; \
	done

# Each lane rule, broken in a copy of the RTL, must fail the lane testbench.
# A mutant may also stop at an assertion before the summary line.
LANE_MUTANTS := hunt write candidate overrun resume status clear
LANE_MUTANT_RUN := +seed=1 +power_up=clock_in_reset

lane-mutants:
	@for mutant in $(LANE_MUTANTS); do \
	    dir=$(LANE_RTL_BUILD)/mutant_$$mutant; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp rtl/lane/*.sv $$dir/rtl/; \
	    tests/lane/mutate.sh $$mutant $$dir/rtl || exit 1; \
	    echo "lane-mutants: $$mutant, building"; \
	    $(LANE_VERILATOR) --top-module lane_tb -Mdir $$dir/obj tests/lane/lane_tb.sv \
	        $(sort $(wildcard rtl/common/*.sv)) $$(ls $$dir/rtl/*.sv) $(LANE_SIM_MODELS) \
	        > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	    $$dir/obj/Vlane_tb $(LANE_MUTANT_RUN) > $$dir/test.log 2>&1; \
	    if grep -q '^[0-9]* passed, 0 failed$$' $$dir/test.log; then \
	        echo "lane-mutants: $$mutant passed the lane testbench, which it must not"; exit 1; \
	    fi; \
	    grep -q '^FAIL' $$dir/test.log \
	        || { echo "lane-mutants: $$mutant did not finish, see $$dir/test.log"; exit 1; }; \
	    echo "lane-mutants: $$mutant fails, as it must:"; \
	    grep -E '^FAIL|Assertion failed' $$dir/test.log | sed 's/^/    /'; \
	done

# Survivor 98 of the lane's mutant draw is equivalent: prove that the guard
# step is 0 wherever it is read, and cover an overrun
lane-guard-proof:
	@mkdir -p $(BUILD)
	sby -f --prefix $(BUILD)/lane_guard_step tests/lane/guard_step.sby prove cover
	@if sby -f --prefix $(BUILD)/lane_guard_step tests/lane/guard_step.sby double > $(BUILD)/lane_guard_step_double.log 2>&1; then \
	    echo "lane-guard-proof: the proof passed with two write steps a cycle, which it must not"; exit 1; \
	fi
	@grep -q "DONE (FAIL" $(BUILD)/lane_guard_step_double.log \
	    || { echo "lane-guard-proof: the two-step run did not finish, see $(BUILD)/lane_guard_step_double.log"; exit 1; }
	@echo "lane-guard-proof: passed, and fails with two write steps a cycle, as it must"
