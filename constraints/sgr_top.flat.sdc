# sgr_top flat additions

# Read this file after sgr_top.func.sdc or sgr_top.shift.sdc when the lanes are
# timed as netlists. The top's constraints see each lane only through its
# Liberty view, so the lane's own exceptions are repeated here for every
# instance. The top's bound on rx_rst_n0 to rx_rst_n3 already stands for the
# lane's bound on rx_rst_n, because those pins reach the lanes with no logic
# between.

set core_clock [get_clocks core_clk]

foreach lane {0 1 2 3} {
    set rx_clock [get_clocks rx_clk$lane]

    # Synchronizer inputs
    set sync_inputs [get_pins u_lane$lane/*.sync_meta*/D]
    if {![llength $sync_inputs]} {
        error "u_lane$lane sync_inputs: nothing found"
    }
    # Every path into the first stage of a two-flop synchronizer comes from
    # another clock. Bound it at 700 ps, the Gray bus limit, and drop its hold
    # check.
    set_max_delay 700 -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    # Lane buffer read data
    set head_inputs [get_pins u_lane$lane/*lane_word*/D]
    if {![llength $head_inputs]} {
        error "u_lane$lane head_inputs: nothing found"
    }
    # An entry is read into the head register on core_clk only after the write
    # pointer has passed two synchronizer stages, so it has been stable for two
    # core cycles. Bound the read at one functional core_clk period.
    set_max_delay 888.89 -ignore_clock_latency -from $rx_clock -to $head_inputs
    set_false_path -hold -from $rx_clock -to $head_inputs

    # Pointer reset flag
    set flag_cells [get_cells u_lane$lane/* -filter "ref_name =~ DFFASRHQN*"]
    set flag_clear [get_pins -of_objects $flag_cells -filter "lib_pin_name == RESETN"]
    if {![llength $flag_clear]} {
        error "u_lane$lane flag_clear: nothing found"
    }
    # The flag is cleared asynchronously while rx_rst_n and core_reset are both
    # asserted, and is read only through a synchronizer. Bound the core_reset
    # side like a synchronizer input. The lane's shift constraints allow 4.2 ns
    # here, because they count the 3.5 ns that shift gives core_reset outside
    # the lane. In the flat design the path starts at the top's reset register,
    # so 700 ps holds in both modes, as in the top's bound from core_clk to
    # rx_clk.
    set_max_delay 700 -ignore_clock_latency -from $core_clock -to $flag_clear
    set_false_path -hold -from $core_clock -to $flag_clear
}
