# Top-level RTL checks

TOP_RTL_BUILD := $(BUILD)/top_rtl
TOP_RTL_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/order/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_RTL_TESTS := inbound seqcheck ring host resetpair

.PHONY: top-rtl-test top-rtl-lint top-rtl-unit top-rtl-unit-fault top-mutants

top-rtl-test: top-rtl-lint top-rtl-unit top-rtl-unit-fault

# Lint the whole top with every part
top-rtl-lint: $(TOP_RTL_BUILD)/models/fakeram_256x128.v
	verilator --lint-only -Wall --top-module sgr_top tests/top/lint.vlt tests/lane/lint.vlt $(wildcard tests/order/lint.vlt) $(TOP_RTL_SOURCES) $< tests/models/ICGx1_ASAP7_75t_L.v
	@echo "top-rtl-lint: clean"

$(TOP_RTL_BUILD)/models/fakeram_256x128.v: scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(TOP_RTL_BUILD)/models

# Unit tests of the inbound path, sequence check, ring, host output and joint reset
top-rtl-unit:
	tests/top/run_tests.sh $(TOP_RTL_BUILD)/unit $(TOP_RTL_TESTS)

# Each unit test must fail once on a wrong expected value
top-rtl-unit-fault:
	@for test in $(TOP_RTL_TESTS); do \
	    if SGR_INJECT_FAULT=1 tests/top/run_tests.sh $(TOP_RTL_BUILD)/unit $$test > $(TOP_RTL_BUILD)/fault_$$test.log 2>&1; then \
	        echo "top-rtl-unit-fault: $$test passed with a wrong expected value"; exit 1; \
	    fi; \
	    grep -q "^0 passed, 1 failed$$" $(TOP_RTL_BUILD)/fault_$$test.log || { echo "top-rtl-unit-fault: $$test did not run"; exit 1; }; \
	    echo "top-rtl-unit-fault: $$test fails on a wrong expected value, as it should"; \
	done

# Each ring rule, broken in a copy of the RTL, must fail the ring unit test
TOP_MUTANTS := header

top-mutants:
	@for mutant in $(TOP_MUTANTS); do \
	    dir=$(TOP_RTL_BUILD)/mutant_$$mutant; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp rtl/top/*.sv $$dir/rtl/; \
	    tests/top/mutate.sh $$mutant $$dir/rtl || exit 1; \
	    echo "top-mutants: $$mutant, building and running the ring unit test"; \
	    SGR_TOP_RTL_DIR=$$dir/rtl tests/top/run_tests.sh $$dir ring > $$dir/test.log 2>&1; \
	    if grep -q '^ring: [0-9]* passed, 0 failed$$' $$dir/test.log; then \
	        echo "top-mutants: $$mutant passed the unit test, which it must not"; exit 1; \
	    fi; \
	    grep -q '^ring: [0-9]* passed, [1-9][0-9]* failed$$' $$dir/test.log \
	        || { echo "top-mutants: $$mutant did not finish, see $$dir/test.log"; exit 1; }; \
	    echo "top-mutants: $$mutant fails, as it must:"; \
	    grep '^FAIL' $$dir/test.log | sed 's/^/    /'; \
	done
