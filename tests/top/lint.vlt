`verilator_config

// The top's own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/sgr_top.sv" -match "*scan_in*"

// Kit model timing-check variable
lint_off -rule UNUSEDSIGNAL -file "*fakeram_256x128.v" -match "*notifier*"

// Kept in the top's signature, while the lanes use their own value
lint_off -rule UNUSEDPARAM -file "*rtl/top/sgr_top.sv" -match "*AM_INTERVAL*"
