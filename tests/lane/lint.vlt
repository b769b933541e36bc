`verilator_config

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/sgr_lane.sv" -match "*scan_in*"

// The clock gate model latches its enable, which Verilator reads as an asynchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/lane/sgr_lane_read.sv" -match "*u_read.load*"
