# sgr_lane flow constraints

# The flow times one mode at a time, so it reads the functional constraints
# and adds the scan shift mode's port timing on top. Hold repair then covers
# the scan ports and the rx_data minimum of shift as well.
source $::env(SGR_ROOT)/constraints/sgr_lane.func.sdc

# Scan inputs with the shift minimum
# The clocks run at their functional periods here, so the scan inputs keep
# only shift's minimum delay. Their setup at 100 MHz is judged at sign-off.
unset_case_analysis [get_ports scan_in*]
set rx_shift [at_mean_arrival rx_clk]
set core_shift [at_mean_arrival core_clk]
set_input_delay {*}$rx_shift 0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_shift 0 [get_ports {scan_in[2]}]

# rx_data minimum as in shift, against the rx_clk pin
# In shift the top gives rx_data no minimum delay, against the SerDes's 400 ps
# in functional mode, so the lane's input registers need the longer hold path.
# The top's timing sees the lane's clock pin and not its registers, so the
# minimum counts from the pin here. Counted from the registers' mean arrival,
# the top missed hold by 130.3 ps at SS in shift (top_route_04).
set_input_delay -clock rx_clk -min 0 [get_ports rx_data*]
