# Global route hook: hold delay cells on global-route parasitics
#
# top_route_02's global route read 1,250 hold endpoints below the margin
# (worst -98.5 ps, config counter scan links), which the tree step's
# placement estimate had put above it, and the flow's repair after global
# routing ran about two endpoints a minute there. flow/scripts/hold_fix.tcl
# puts one delay cell in front of each such pin, here on global-route
# parasitics; the moved and new nets are then routed again incrementally.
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
