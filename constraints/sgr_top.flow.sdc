# sgr_top flow constraints

# The flow times one mode at a time, so it reads the functional constraints
# and adds the scan shift mode's port timing on top. Hold repair then covers
# the scan ports as well.
source $::env(SGR_ROOT)/constraints/sgr_top.func.sdc

# Scan inputs with the shift minimum
# The clocks run at their functional periods here, so the scan inputs keep
# only shift's minimum delay. Their setup at 100 MHz is judged at sign-off.
unset_case_analysis [get_ports scan_in*]
foreach lane {0 1 2 3} {
    set rx_shift [at_mean_arrival rx_clk$lane]
    set rx_scan [get_ports [list "scan_in\[[expr {5 + 3 * $lane}]\]" "scan_in\[[expr {6 + 3 * $lane}]\]"]]
    set_input_delay {*}$rx_shift 0 $rx_scan
}

# Leave rx_data's shift minimum to the lanes
# Each rx_data pin goes straight to its lane, whose own flow repairs hold on
# these inputs. Repaired here too, the delay cells went beside the lanes and
# their nets ran under them, which stopped global routing (top_route_01).

# The top's own chains start 15 ps earlier here than in the shift mode's
# constraints. top_route_11's ECO read every hold path at +8.6 ps or more at
# FF, and sign-off read scan_in[1] to its chain's first flop at -4.3 ps at
# FF in shift (top_route_10: -9.4 ps at SS). The gap was not traced; the
# flow loads both corners in one session, and sign-off one at a time. The
# flow times no setup from these ports, so the earlier arrival costs only
# hold delay on the first hop. Not yet run.
set scan_early -15
set core_shift [at_mean_arrival core_clk]
set core_scan [get_ports [lmap chain {0 1 2 3 7 10 13 16} {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core_shift $scan_early $core_scan
set ring_shift [at_mean_arrival ring_clk]
set_input_delay {*}$ring_shift $scan_early [get_ports {scan_in[4]}]
