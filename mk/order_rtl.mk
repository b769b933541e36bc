# Order path unit checks

ORDER_BUILD := $(abspath $(BUILD))/order_rtl
ORDER_RTL := $(sort $(wildcard rtl/order/*.sv)) rtl/common/sgr_sram.sv rtl/common/sgr_icg.sv
ORDER_MODEL := $(ORDER_BUILD)/models/fakeram_256x128.v
ORDER_SIM_MODELS := $(ORDER_MODEL) tests/models/ICGx1_ASAP7_75t_L.v
ORDER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ORDER_SEQ_LIB = $(ORDER_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ORDER_GZ_LIBS := SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122
ORDER_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0

$(ORDER_MODEL): scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(ORDER_BUILD)/models

# Lint in Verilator, then elaborate in Yosys
order-lint: $(ORDER_MODEL)
	@test -n "$(FLOW_HOME)" || { echo "order-lint: FLOW_HOME is not set"; exit 1; }
	verilator --lint-only -Wall --top-module sgr_order_path tests/order/lint.vlt $(ORDER_RTL) $(ORDER_SIM_MODELS)
	yosys -q -l $(ORDER_BUILD)/read.log -p "read_liberty -lib $(ORDER_SEQ_LIB); \
		read_verilog $(ORDER_MODEL); read_slang $(ORDER_RTL) --top sgr_order_path; \
		hierarchy -check -top sgr_order_path; proc; opt; check -assert"
	@echo "order-lint: clean"

order-test: order-lint $(ORDER_MODEL)
	$(ORDER_VERILATOR) --top-module order_path_tb --Mdir $(ORDER_BUILD)/obj \
		tests/order/lint.vlt tests/order/order_path_tb.sv $(ORDER_RTL) $(ORDER_SIM_MODELS)
	set -o pipefail; $(ORDER_BUILD)/obj/Vorder_path_tb | tee $(ORDER_BUILD)/order_test.log
	grep -q '^[0-9]* passed, 0 failed$$' $(ORDER_BUILD)/order_test.log

# Each rule of the pipeline model, broken in a copy of the RTL, must fail the unit test
ORDER_MUTANTS := session hold pass claim wait

order-mutants: $(ORDER_MODEL)
	@for mutant in $(ORDER_MUTANTS); do \
	    dir=$(ORDER_BUILD)/mutant_$$mutant; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp rtl/order/*.sv $$dir/rtl/; \
	    tests/order/mutate.sh $$mutant $$dir/rtl || exit 1; \
	    echo "order-mutants: $$mutant, building"; \
	    $(ORDER_VERILATOR) --top-module order_path_tb --Mdir $$dir/obj tests/order/lint.vlt tests/order/order_path_tb.sv \
	        $$(ls $$dir/rtl/*.sv) rtl/common/sgr_sram.sv rtl/common/sgr_icg.sv $(ORDER_SIM_MODELS) \
	        > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	    $$dir/obj/Vorder_path_tb > $$dir/test.log 2>&1; \
	    if grep -q '^[0-9]* passed, 0 failed$$' $$dir/test.log; then \
	        echo "order-mutants: $$mutant passed the unit test, which it must not"; exit 1; \
	    fi; \
	    grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$dir/test.log \
	        || { echo "order-mutants: $$mutant did not finish, see $$dir/test.log"; exit 1; }; \
	    echo "order-mutants: $$mutant fails, as it must:"; \
	    grep '^FAIL' $$dir/test.log | sed 's/^/    /'; \
	done

# Cell count mapped to the LVT SS cells, the count used for the size budget
order-synth:
	@test -n "$(FLOW_HOME)" || { echo "order-synth: FLOW_HOME is not set"; exit 1; }
	mkdir -p $(ORDER_BUILD)/synth
	for lib in $(ORDER_GZ_LIBS); do \
	    gunzip -c $(ORDER_LIB_DIR)/asap7sc7p5t_$$lib.lib.gz > $(ORDER_BUILD)/synth/$$lib.lib || exit 1; \
	done
	printf '(* blackbox *)\nmodule fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);\nendmodule\n' \
		> $(ORDER_BUILD)/synth/fakeram_blackbox.v
	yosys -q -l $(ORDER_BUILD)/synth/yosys.log -p "read_liberty -lib $(ORDER_SEQ_LIB); \
		read_verilog $(ORDER_BUILD)/synth/fakeram_blackbox.v; \
		read_slang $(ORDER_RTL) --top sgr_order_path --ignore-assertions; hierarchy -top sgr_order_path; \
		synth -top sgr_order_path -flatten; dfflibmap -liberty $(ORDER_SEQ_LIB); \
		abc -D 860 $(foreach lib,$(ORDER_GZ_LIBS),-liberty $(ORDER_BUILD)/synth/$(lib).lib) -liberty $(ORDER_SEQ_LIB); \
		opt_clean; tee -o $(ORDER_BUILD)/synth/stat.txt stat $(foreach lib,$(ORDER_GZ_LIBS),-liberty $(ORDER_BUILD)/synth/$(lib).lib) -liberty $(ORDER_SEQ_LIB); \
		write_verilog -noattr $(ORDER_BUILD)/synth/sgr_order_path.v" > /dev/null
	grep -qE '^ +[0-9]+ +[0-9.E+]+ cells$$' $(ORDER_BUILD)/synth/stat.txt || { echo "order-synth: no cell count in the report"; exit 1; }
	grep -E 'cells$$|ICGx1|DFFHQ|fakeram|Chip area' $(ORDER_BUILD)/synth/stat.txt

.PHONY: order-lint order-test order-mutants order-synth
