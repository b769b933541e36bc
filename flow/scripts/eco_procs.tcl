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

# Estimates for the nets that the ECO's own steps edited in the database
# (the clock splits and late leaves, the port buffers, the clock window and
# the SRAM clock buffers). Without an estimate such a net has no parasitics
# at all (EST-0027). From here on the repairs estimate each net that they
# make or change from its placement too, where without a source such a net
# had none, and top_route_07's hold repair delayed a path by an HB4xp67 that
# read 81 ps in the session and 270 ps routed. The estimator is set up by
# estimating every net; the extraction is then read
# again for every net, and the nets that the steps edited, whose extracted
# parasitics describe their old pins, are estimated once more. Clock wires
# are estimated with M5's resistance and capacitance: on top_route_13's
# routed tree, with every net estimated, five register clock pins behind
# long fourth-level nets read 519 to 559 ps at SS, 476 to 530 ps on
# the extraction, and 630 to 705 ps with the platform's clock estimate
# (51 ohm/um, that of M2 and M3).
proc eco_estimate_edited {} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    eco_parasitics before
    set names [dict create]
    foreach net $::sgr_split_nets {
        dict set names [$net getName] 1
    }
    foreach name [dict keys $names] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            utl::error FLW 950 "ECO: edited net $name is not in the timing graph"
        }
        est::estimate_parasitic_net $net
    }
    puts "ECO: [dict size $names] edited nets estimated from placement, the others extracted"
}

# Estimates from placement for the given database nets, after a step has
# changed their pins directly in the database: such a change takes a net's
# extracted parasitics away, and the net then had no wire at all in the
# timing (in a trial of the SRAM clock step, the other sinks of a fourth-level
# net of core_clk came 24 ps earlier). Needs the estimator set up
# (eco_estimate_edited).
proc eco_estimate_nets {args} {
    foreach net $args {
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}

# Each SRAM's clock pin against the registers that launch its inputs, at
# the slow corner, as the flat clock report (scripts/clock_report.tcl) places
# them: the midpoint of early and late arrival under the 5% derates, SRAM
# minus register
proc eco_sram_report {label} {
    set worst_low 1e9
    set worst_high -1e9
    foreach cell [get_cells -hierarchical -filter "is_memory" *] {
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
        set sram [expr {[get_property $clock_pin arrival_max_rise] / 1.05}]
        set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
        set low 1e9
        set high -1e9
        set count 0
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                set offset [expr {$sram - [get_property $start arrival_max_rise] / 1.05}]
                set low [expr {min($low, $offset)}]
                set high [expr {max($high, $offset)}]
                incr count
            }
        }
        set worst_low [expr {min($worst_low, $low)}]
        set worst_high [expr {max($worst_high, $high)}]
        puts [format "ECO %s, SRAM clock: %s at %.1f ps, %d launching registers, SRAM minus register %.1f to %.1f ps" \
            $label [get_full_name $cell] $sram $count $low $high]
    }
    puts [format "ECO %s, SRAM clock: %.1f to %.1f ps over every SRAM" $label $worst_low $worst_high]
}

proc eco_report {label} {
    puts "ECO $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    eco_sram_report $label
    foreach corner {slow fast} {
        puts "ECO $label, corner $corner:"
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
}
