# Scan shift simulation of the lane and the top

SCAN_DIR := $(BUILD)/scan
SCAN_MODELS := $(SCAN_DIR)/models
SCAN_TIMEOUT_S ?= 600
export SCAN_TIMEOUT_S

# Final netlists and chain records by default. Give other paths to run on an
# earlier stage, for example the netlists that scan-placed-netlists writes.
SCAN_LANE_RESULTS := $(BUILD)/flow/sgr_lane/results/asap7/sgr_lane/base
SCAN_TOP_RESULTS := $(BUILD)/flow/sgr_top/results/asap7/sgr_top/base
SCAN_LANE_NETLIST ?= $(SCAN_LANE_RESULTS)/6_final.v
SCAN_LANE_CHAINS ?= $(SCAN_LANE_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_TOP_CHAINS ?= $(SCAN_TOP_RESULTS)/scan_chains.txt

# Placed databases for scan-placed-netlists
SCAN_LANE_ODB ?= $(SCAN_LANE_RESULTS)/3_place.odb
SCAN_TOP_ODB ?= $(SCAN_TOP_RESULTS)/3_place.odb

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad scan-placed-netlists

scan-shift: scan-shift-lane scan-shift-top

$(SCAN_MODELS)/cells.v: tests/scan/cell_models.sh
	tests/scan/cell_models.sh $(SCAN_MODELS)

$(SCAN_MODELS)/fakeram_256x128.v: scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(SCAN_MODELS)

scan-shift-lane: $(SCAN_MODELS)/cells.v
	tests/scan/run_shift.sh sgr_lane $(SCAN_DIR)/lane $(SCAN_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS)

# The top links the lane's own netlist under its four lane instances
scan-shift-top: $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/fakeram_256x128.v
	tests/scan/run_shift.sh sgr_top $(SCAN_DIR)/top $(SCAN_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) \
	    $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)

# Break one link of lane chain 1 in a copy of the netlist. The run must fail
# on that chain alone.
SCAN_BAD_DIR := $(SCAN_DIR)/bad
SCAN_BAD_CHAIN := 1

scan-shift-bad: $(SCAN_MODELS)/cells.v
	@mkdir -p $(SCAN_BAD_DIR)
	python3 tests/scan/break_link.py --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) \
	    --chain $(SCAN_BAD_CHAIN) --out $(SCAN_BAD_DIR)/sgr_lane.v
	@if tests/scan/run_shift.sh sgr_lane $(SCAN_BAD_DIR)/run $(SCAN_MODELS) $(SCAN_BAD_DIR)/sgr_lane.v $(SCAN_LANE_CHAINS); then \
	    echo "scan-shift-bad: the broken chain passed"; exit 1; \
	fi; \
	log=$(SCAN_BAD_DIR)/run/run.log; \
	if grep -q '^scan shift: chain $(SCAN_BAD_CHAIN) on .*FAILED' $$log && grep -qx '2 chains passed, 1 failed' $$log; then \
	    echo "scan-shift-bad: the run fails on chain $(SCAN_BAD_CHAIN) alone, as it must"; \
	else \
	    echo "scan-shift-bad: the run did not fail on chain $(SCAN_BAD_CHAIN) alone, see $$log"; exit 1; \
	fi

# Netlists of the placed databases, to run the shift before routing ends
scan-placed-netlists:
	@mkdir -p $(SCAN_DIR)/placed
	SCAN_ODB=$(SCAN_LANE_ODB) SCAN_NETLIST=$(SCAN_DIR)/placed/sgr_lane.v openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SCAN_DIR)/placed/sgr_top.v openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl
