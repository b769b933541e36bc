# Order path unit checks

ORDER_BUILD := $(abspath $(BUILD))/order_rtl
ORDER_RTL := $(sort $(wildcard rtl/order/*.sv)) rtl/common/sgr_sram.sv
ORDER_MODEL := $(ORDER_BUILD)/models/fakeram_256x128.v

$(ORDER_MODEL): scripts/fakeram_model.sh
	scripts/fakeram_model.sh $(ORDER_BUILD)/models

order-lint: $(ORDER_MODEL)
	verilator --lint-only -Wall --top-module sgr_order_path tests/order/lint.vlt $(ORDER_RTL) $(ORDER_MODEL)

order-test: $(ORDER_MODEL)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
		--top-module order_path_tb --Mdir $(ORDER_BUILD)/obj \
		tests/order/lint.vlt tests/order/order_path_tb.sv $(ORDER_RTL) $(ORDER_MODEL)
	$(ORDER_BUILD)/obj/Vorder_path_tb | tee $(ORDER_BUILD)/order_test.log
	grep -q '^[0-9]* passed, 0 failed$$' $(ORDER_BUILD)/order_test.log

order-synth:
	mkdir -p $(ORDER_BUILD)/synth
	printf '(* blackbox *)\nmodule fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);\nendmodule\n' \
		> $(ORDER_BUILD)/synth/fakeram_blackbox.v
	yosys -l $(ORDER_BUILD)/synth/yosys.log -p "read_verilog $(ORDER_BUILD)/synth/fakeram_blackbox.v; \
		read_slang $(ORDER_RTL) --top sgr_order_path; hierarchy -top sgr_order_path; \
		synth -top sgr_order_path -flatten; stat" > /dev/null
	sed -n '/^5. Printing statistics/,$$p' $(ORDER_BUILD)/synth/yosys.log | grep -E 'cells|DFF|fakeram'

.PHONY: order-lint order-test order-synth
