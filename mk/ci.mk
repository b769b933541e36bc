# Checks that CI runs

SIGNOFF_THREADS ?= 8
CI_SIGNOFF := $(BUILD)/signoff

.PHONY: test unit-tests function-lane function-top

# Run every check that CI runs, in order of cost
test: unit-tests function-lane function-top own-tests ci-flow ci-top-early
	@echo "test: 6 passed, 0 failed"

# Each unit's own tests
unit-tests: lane-test order-test top-rtl-test bench-selftest bench-window lane-mutants order-mutants top-mutants lane-guard-proof

# Design, bench, coverage and mutants of each level
function-lane:
	signoff run signoff/sgr_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(CI_SIGNOFF)/ci_lane_function

function-top:
	signoff run signoff/sgr_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(CI_SIGNOFF)/ci_top_function
