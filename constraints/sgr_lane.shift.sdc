# sgr_lane scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 150 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# The abstract views are written without the input drivers, because the timing
# model would count the clock port's driver into every arc.
if {![info exists ::sgr_views] || !$::sgr_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# rx_clk interface
# The top gives its own ports 3.0 ns in shift. Its wires to the lane add up to
# 0.5 ns (west scan pins to the farthest lane), so the lane allows 3.5 ns on
# both sides of every port.
set rx_timing [at_mean_arrival rx_clk]
set_input_delay {*}$rx_timing -max 3500 [get_ports rx_data*]
set_input_delay {*}$rx_timing -min 0 [get_ports rx_data*]
set_input_delay {*}$rx_timing -max 3500 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_timing -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$rx_timing -max 3500 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_timing -min 0 [get_ports {scan_out[0] scan_out[1]}]

# core_clk interface
set core_timing [at_mean_arrival core_clk]
set_input_delay {*}$core_timing -max 3500 [get_ports {core_reset lane_pop scan_in[2]}]
set_input_delay {*}$core_timing -min 0 [get_ports {core_reset lane_pop scan_in[2]}]
set_output_delay {*}$core_timing -max 3500 [get_ports {lane_word* lane_valid lane_status* scan_out[2]}]
set_output_delay {*}$core_timing -min 0 [get_ports {lane_word* lane_valid lane_status* scan_out[2]}]

# Synchronizer inputs
set sync_inputs [get_pins -hierarchical *.sync_meta*/D]
if {![llength $sync_inputs]} {
    error "sync_inputs: nothing found"
}
# Every path into the first stage of a two-flop synchronizer comes from another
# clock. Bound it at 700 ps, the Gray bus limit, and drop its hold check.
set_max_delay 700 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Lane buffer read data
set head_inputs [get_pins -hierarchical *lane_word*/D]
if {![llength $head_inputs]} {
    error "head_inputs: nothing found"
}
# An entry is read into the head register on core_clk only after the write
# pointer has passed two synchronizer stages, so it has been stable for two
# core cycles. Bound the read at one functional core_clk period.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks rx_clk] -to $head_inputs
set_false_path -hold -from [get_clocks rx_clk] -to $head_inputs

# Pointer reset flag
set flag_clear [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] -filter "lib_pin_name == RESETN"]
if {![llength $flag_clear]} {
    error "flag_clear: nothing found"
}
# The flag is cleared asynchronously while rx_rst_n and core_reset are both
# asserted, and is read only through a synchronizer. Bound the core_reset side
# like a synchronizer input, after the 3.5 ns that shift gives core_reset
# outside the lane. The rx_rst_n side is bounded with its pin below.
set_max_delay 4200 -ignore_clock_latency -from [get_clocks core_clk] -to $flag_clear
set_false_path -hold -from [get_clocks core_clk] -to $flag_clear

# rx_rst_n
# The reset is asserted asynchronously and released through the lane's own
# synchronizer. It takes rx_clk only so that every input has a clock, and the
# pin is bounded to its loads like a crossing.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
