`verilator_config

// The top's own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/sgr_top.sv" -match "*scan_in*"

// Kit model timing-check variable
lint_off -rule UNUSEDSIGNAL -file "*fakeram_256x128.v" -match "*notifier*"

// The clock gate model latches its enable, which Verilator reads as an asynchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_merge.sv" -match "*u_merge.load_now*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_frame_align.sv" -match "*u_frame_align.step*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_frame_align.sv" -match "*u_frame_align.take_segment*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_frame_align.sv" -match "*u_frame_align.emit_now*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_seqcheck.sv" -match "*u_seqcheck.range_done*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_seqcheck.sv" -match "*u_seqcheck.range_add*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_host_out.sv" -match "*u_host_out.main_enable*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_host_out.sv" -match "*u_host_out.skid_enable*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_top.sv" -match "*sgr_top.frame_valid*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/sgr_config.sv" -match "*u_config.snapshot_fire*"

// Assertion enables start at 0 so that the checks hold off from a random start
lint_off -rule PROCASSINIT -file "*rtl/top/*.sv" -match "*'reset_seen'*"
lint_off -rule PROCASSINIT -file "*rtl/top/*.sv" -match "*'checks_enabled'*"
