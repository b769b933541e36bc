`verilator_config

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/sgr_lane.sv" -match "*scan_in*"

// The clock gate model latches its enable, which Verilator reads as an asynchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/lane/sgr_lane_read.sv" -match "*u_read.load*"

// Assertion enables start at 0 so that the checks hold off from a random start
lint_off -rule PROCASSINIT -file "*rtl/lane/sgr_lane_read.sv" -match "*'holding_seen'*"
lint_off -rule PROCASSINIT -file "*rtl/lane/sgr_lane_read.sv" -match "*'checks_enabled'*"
lint_off -rule PROCASSINIT -file "*rtl/lane/sgr_lane_write.sv" -match "*'pointer_reset_seen'*"
lint_off -rule PROCASSINIT -file "*rtl/lane/sgr_lane_write.sv" -match "*'checks_enabled'*"
