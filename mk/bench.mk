# sgr_top testbench

BENCH_DIR := $(BUILD)/bench
BENCH_VECTORS := tests/cases/bench
BENCH_RUNS := $(shell python3 -c "from model import runs; print(' '.join(runs.RUNS))")
BENCH_PERIOD_NS := 0.88889
BENCH_TIMEOUT_S := 300
BENCH_SOURCES := tb/sgr_tb_pkg.sv $(filter-out tb/sgr_tb_pkg.sv tb/sgr_top_tb.sv,$(wildcard tb/*.sv)) tb/sgr_top_tb.sv
BENCH_RTL_DIRS := rtl/common rtl/lane rtl/order rtl/top
BENCH_RTL_PACKAGES := $(sort $(foreach dir,$(BENCH_RTL_DIRS),$(wildcard $(dir)/*_pkg.sv)))
BENCH_RTL := $(BENCH_RTL_PACKAGES) $(filter-out $(BENCH_RTL_PACKAGES),$(sort $(foreach dir,$(BENCH_RTL_DIRS),$(wildcard $(dir)/*.sv))))
BENCH_MODELS := $(BENCH_DIR)/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.v
BENCH_SIM := $(BENCH_DIR)/obj/sgr_top_tb

.PHONY: bench bench-vectors bench-build bench-selftest bench-fault

# Regenerate the vectors from the reference model
bench-vectors:
	python3 -m model.selftest
	python3 -m model.generate --out $(BENCH_VECTORS)

# Check the model against known values, and see the check fail on a bad one
bench-selftest:
	python3 -m model.selftest
	! python3 -m model.selftest --inject-fault > $(BENCH_DIR)/selftest_fault.log 2>&1
	@echo "bench-selftest: the self-test fails on a wrong known value, as it should"

$(BENCH_DIR)/models/fakeram_256x128.v: scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(BENCH_DIR)/models

$(BENCH_SIM): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL under $(BENCH_RTL_DIRS)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	    --top-module sgr_top_tb -Mdir $(BENCH_DIR)/obj -o sgr_top_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_SIM)

# Every run once against the RTL, from the project root
bench: $(BENCH_SIM)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/logs/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout $(BENCH_TIMEOUT_S) $(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=1; \
	    fi; \
	    printf "bench: %-10s %s %6.1f s  %s\n" $$run $$verdict $$seconds \
	        "$$(grep -E '^(FIGURE|BENCH FAIL)' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# Run one run on vectors with one expected value changed; the bench must fail
bench-fault: $(BENCH_SIM)
	rm -rf $(BENCH_DIR)/fault && mkdir -p $(BENCH_DIR)/fault
	cp $(BENCH_VECTORS)/workload.* $(BENCH_DIR)/fault/
	python3 -m model.fault venue $(BENCH_DIR)/fault/workload.stream.hex
	-timeout $(BENCH_TIMEOUT_S) $(BENCH_SIM) +test=workload +vectors=$(BENCH_DIR)/fault \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/fault.log 2>&1
	grep 'BENCH FAIL' $(BENCH_DIR)/fault.log
	@echo "bench-fault: the bench fails on a changed expected value, as it should"

# Short-marker build of the same bench for the FCS window sweeps. The lane and
# the bench package are compiled from copies with a short AM_INTERVAL, because
# the installed Verilator rejects a defparam that reaches inside sgr_top.
WINDOW_DIR := $(BENCH_DIR)/window
WINDOW_INTERVAL := $(shell python3 -c "from model import runs; print(runs.WINDOW_INTERVAL)")
WINDOW_RUNS := $(shell python3 -c "from model import runs; print(' '.join(runs.WINDOW_RUNS))")
WINDOW_LANE := $(WINDOW_DIR)/rtl/sgr_lane.sv
WINDOW_PACKAGE := $(WINDOW_DIR)/tb/sgr_tb_pkg.sv
WINDOW_RTL := $(filter-out rtl/lane/sgr_lane.sv,$(BENCH_RTL)) $(WINDOW_LANE)
WINDOW_SOURCES := $(WINDOW_PACKAGE) $(filter-out tb/sgr_tb_pkg.sv,$(BENCH_SOURCES))
WINDOW_SIM := $(WINDOW_DIR)/obj/sgr_top_tb

.PHONY: bench-window bench-window-fault

$(WINDOW_LANE): rtl/lane/sgr_lane.sv tests/short_marker/short_interval.sh
	tests/short_marker/short_interval.sh rtl/lane/sgr_lane.sv $(@D) $(WINDOW_INTERVAL)

$(WINDOW_PACKAGE): tb/sgr_tb_pkg.sv tests/short_marker/short_interval.sh
	tests/short_marker/short_interval.sh tb/sgr_tb_pkg.sv $(@D) $(WINDOW_INTERVAL)

$(WINDOW_SIM): $(WINDOW_SOURCES) $(WINDOW_RTL) $(BENCH_MODELS)
	mkdir -p $(WINDOW_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	    --top-module sgr_top_tb -Mdir $(WINDOW_DIR)/obj -o sgr_top_tb \
	    $(BENCH_MODELS) $(WINDOW_RTL) $(WINDOW_SOURCES) > $(WINDOW_DIR)/build.log 2>&1 \
	    || { tail -40 $(WINDOW_DIR)/build.log; exit 1; }

# Every window run once against the RTL
bench-window: $(WINDOW_SIM)
	@mkdir -p $(WINDOW_DIR)/logs
	@failed=0; \
	for run in $(WINDOW_RUNS); do \
	    log=$(WINDOW_DIR)/logs/$$run.log; \
	    echo "bench-window: running $$run"; \
	    timeout $(BENCH_TIMEOUT_S) $(WINDOW_SIM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=1; \
	    fi; \
	    printf "bench-window: %-14s %s  %s\n" $$run $$verdict "$$(grep -E '^(BENCH FAIL)|sweep .*: classes' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# An overrun sweep too short to span the window; the bench must reject it
bench-window-fault: $(WINDOW_SIM)
	rm -rf $(WINDOW_DIR)/fault && mkdir -p $(WINDOW_DIR)/fault
	python3 -m model.fault sweep $(WINDOW_DIR)/fault
	-timeout $(BENCH_TIMEOUT_S) $(WINDOW_SIM) +test=window_overrun +vectors=$(WINDOW_DIR)/fault \
	    +period_ns=$(BENCH_PERIOD_NS) > $(WINDOW_DIR)/fault.log 2>&1
	grep 'BENCH FAIL sweep' $(WINDOW_DIR)/fault.log
	@echo "bench-window-fault: the bench rejects a sweep that cannot span the window, as it should"
