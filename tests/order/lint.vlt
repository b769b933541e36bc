`verilator_config

// The order path keeps only the low 48 bits of the time counter
lint_off -rule UNUSEDSIGNAL -file "*sgr_order_path.sv" -match "*time_now*"

// Kit SRAM model
lint_off -file "*fakeram_256x128.v"
