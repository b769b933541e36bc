# Top-level RTL checks

TOP_RTL_BUILD := $(BUILD)/top_rtl
TOP_RTL_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/order/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_RTL_TESTS := inbound seqcheck ring host resetpair

.PHONY: top-rtl-test top-rtl-lint top-rtl-unit top-rtl-unit-fault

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
