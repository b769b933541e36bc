# Global route hook: hold delay cells on global-route parasitics
#
# top_route_02's global route read 1,250 hold endpoints below the margin
# (worst -98.5 ps, config counter scan links), which the tree step's
# placement estimate had put above it, and the flow's repair after global
# routing ran about two endpoints a minute there. flow/scripts/hold_fix.tcl
# puts one delay cell in front of each such pin, here on global-route
# parasitics; the moved and new nets are then routed again incrementally.
# Design and setup repair on global-route parasitics, without the flow's hold
# pass. top_route_03 skipped all repair here (SKIP_INCREMENTAL_REPAIR) and
# read -241 ps of setup after global routing: quasi-static config registers
# (u_config.session_keys, held_count) drove 40 to 48 fF of wire across the
# die from an SDFHx1, 206 ps at the output and 233 to 289 ps in the next gate
# for its slope, which the placement estimate had not shown.
if {[env_var_exists_and_non_empty SGR_GRT_REPAIR]} {
    estimate_parasitics -global_routing
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
    estimate_parasitics -global_routing
    # Without the last-gasp phase: on top_route_03's tree (work area of its
    # repeated global route) that phase ran iterations 584 to 904 of 904,
    # about half of the 37 min, and left the worst slack at -76.9 ps where it
    # found it; the endpoints that it still gains are left to repair on the
    # routed database
    repair_timing_helper -setup -skip_last_gasp
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
}

if {[env_var_exists_and_non_empty SGR_GRT_HOLD_FIX]} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    global_route -start_incremental
    set ::sgr_hold_fix_parasitics global_routing
    source $::env(SGR_ROOT)/flow/scripts/hold_fix.tcl
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_fix.rpt
    estimate_parasitics -global_routing
    report_worst_slack -min
    report_worst_slack -max
}

# The worst endpoints and paths on global-route parasitics, since the flow's
# own report is skipped (SKIP_REPORT_METRICS)
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $delay -fields {fanout cap} -digits 1
}
