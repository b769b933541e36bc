# sgr_top scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 150 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# The hand-off's timing models are written without the input drivers, because
# the model would count the clock port's driver into every arc.
if {![info exists ::sgr_views] || !$::sgr_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM variation
# The fakeram has only a typical view, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# rx_clk interfaces
# Chains 5 + 3N and 6 + 3N run on lane N's rx_clk, chain 7 + 3N on core_clk.
foreach lane {0 1 2 3} {
    set rx_timing [at_mean_arrival rx_clk$lane]
    set rx_inputs [get_ports [list rx_data$lane* "scan_in\[[expr {5 + 3 * $lane}]\]" "scan_in\[[expr {6 + 3 * $lane}]\]"]]
    set rx_outputs [get_ports [list "scan_out\[[expr {5 + 3 * $lane}]\]" "scan_out\[[expr {6 + 3 * $lane}]\]"]]
    set_input_delay {*}$rx_timing -max 3000 $rx_inputs
    set_input_delay {*}$rx_timing -min 0 $rx_inputs
    set_output_delay {*}$rx_timing -max 3000 $rx_outputs
    set_output_delay {*}$rx_timing -min 0 $rx_outputs
}

# core_clk interfaces
# Chains 0 to 3 are the top's own on core_clk.
set core_timing [at_mean_arrival core_clk]
set core_chains {0 1 2 3 7 10 13 16}
set core_inputs [get_ports [concat {ord_tdata* ord_tkeep* ord_tlast ord_tvalid rsd_tready host_tready} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {rsd_tdata* rsd_tkeep* rsd_tlast rsd_tvalid ord_tready host_tdata* host_tkeep* host_tuser host_tlast host_tvalid} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_timing -max 3000 $core_inputs
set_input_delay {*}$core_timing -min 0 $core_inputs
set_output_delay {*}$core_timing -max 3000 $core_outputs
set_output_delay {*}$core_timing -min 0 $core_outputs

# ring_clk interface
# Chain 4 is the top's own on ring_clk.
set ring_timing [at_mean_arrival ring_clk]
set_input_delay {*}$ring_timing -max 3000 [get_ports {ring_in_* scan_in[4]}]
set_input_delay {*}$ring_timing -min 0 [get_ports {ring_in_* scan_in[4]}]
set_output_delay {*}$ring_timing -max 3000 [get_ports {ring_out_* scan_out[4]}]
set_output_delay {*}$ring_timing -min 0 [get_ports {ring_out_* scan_out[4]}]

# Synchronizer inputs
set sync_inputs [get_pins -hierarchical *.sync_meta*/D]
if {![llength $sync_inputs]} {
    error "sync_inputs: nothing found"
}
# Every path into the first stage of a two-flop synchronizer comes from another
# clock. Bound it at 700 ps, the Gray bus limit, and drop its hold check.
set_max_delay 700 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Lane pointer reset flag
# Inside each lane, core_reset also clears the rx-side pointer reset flag
# asynchronously, and the lane's timing model shows that as a check of
# core_reset against the lane's rx_clk, the only path from core_clk to an rx
# clock. Bound it like a synchronizer input, as the lane's own constraints do.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

# Configuration and snapshots
# The ring-side shadows are copied into the core only after the apply toggle
# has passed a synchronizer, and the ring reads the core's held counters only
# after the snapshot toggle has, so both sides hold their data for at least two
# cycles of the receiving clock. Bound both directions at one core_clk period.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Reset pins
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain. It takes that domain's clock only so that every input has a
# clock, and each pin is bounded to its loads like a crossing.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set reset_ports [get_ports {core_rst_n ring_rst_n rx_rst_n*}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
