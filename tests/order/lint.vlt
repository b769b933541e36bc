`verilator_config

// The order path keeps only the low 48 bits of the time counter
lint_off -rule UNUSEDSIGNAL -file "*sgr_order_path.sv" -match "*time_now*"

// The clock gate model latches its enable, which Verilator reads as an asynchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/order/sgr_ingest.sv" -match "*beat_first*"
lint_off -rule SYNCASYNCNET -file "*rtl/order/sgr_inflight.sv" -match "*close_new*"
lint_off -rule SYNCASYNCNET -file "*rtl/order/sgr_record_queue.sv" -match "*release_record*"
lint_off -rule SYNCASYNCNET -file "*rtl/order/sgr_replay.sv" -match "*request_pop*"

// Kit SRAM model
lint_off -file "*fakeram_256x128.v"

// Assertion enables start at 0 so that the checks hold off from a random start
lint_off -rule PROCASSINIT -file "*rtl/order/*.sv" -match "*'reset_seen'*"
lint_off -rule PROCASSINIT -file "*rtl/order/*.sv" -match "*'checks_enabled'*"
