# Checks that CI runs

SIGNOFF_THREADS ?= 8
CI_SIGNOFF := $(BUILD)/signoff

.PHONY: test unit-tests function-lane function-top early-top

# Run every check that CI runs, in order of cost
test: unit-tests function-lane function-top own-tests ci-flow early-top
	@echo "test: every check passed"

# Each unit's own tests
unit-tests: lane-test order-test top-rtl-test bench-selftest

# Design, bench and mutants of each level
function-lane:
	signoff run signoff/sgr_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(CI_SIGNOFF)/ci_lane_function

function-top:
	signoff run signoff/sgr_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(CI_SIGNOFF)/ci_top_function

# Constraints of the top on its synthesized netlist
early-top: top-synth
	signoff run signoff/sgr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_THREADS) --out $(CI_SIGNOFF)/ci_top_early
