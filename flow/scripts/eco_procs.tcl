# Parasitics and reports of the timing ECO, shared by its repair session
# (flow/scripts/eco.tcl) and its route session (flow/scripts/eco_route.tcl)

proc eco_parasitics {label} {
    if {$label eq "before"} {
        if {[env_var_exists_and_non_empty SGR_ECO_SPEF_DIR]} {
            set files [list slow $::env(SGR_ECO_SPEF_DIR)/SS.spef fast $::env(SGR_ECO_SPEF_DIR)/FF.spef]
        } else {
            set spef $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT)_before.spef
            set files [list slow $spef fast $spef]
        }
        foreach {corner path} $files {
            if {![file exists $path]} {
                utl::error FLW 940 "ECO: no parasitics at $path"
            }
            read_spef -corner $corner $path
        }
        return
    }
    # After the database is written: the kit has one set of extraction
    # rules for every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT)_$label.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    puts "ECO $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach corner {slow fast} {
        puts "ECO $label, corner $corner:"
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
}
