# Flat timing of sgr_top

source [file join [file dirname [info script]] timing_session.tcl]

flat::start "flat_timing [flat::setting TIMING_MODE] [flat::setting TIMING_CORNER]"
flat::load
set report [flat::setting TIMING_REPORT]
file mkdir [file dirname $report]

# Write the worst paths of every group
flat::say "writing the worst paths to $report"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# Judge setup and hold, worst path of each group
foreach {side word} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        flat::cannot "no $word check was timed"
    }
    set flagged 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        if {[$end is_path_delay]} {
            set group "path delay"
        } elseif {[catch {get_full_name [get_property $end endpoint_clock]} group]} {
            set group unclocked
        }
        flat::say "$word $group: [flat::ps $slack] ps at $endpoint from $startpoint"
        if {$slack < 0} {
            flat::miss "$word slack [flat::ps $slack] ps in $group at $endpoint from $startpoint"
            incr flagged
        }
    }
    if {$worst < 0 && !$flagged} {
        flat::miss "$word slack [flat::ps $worst] ps is below 0"
    }
    set count [sta::endpoint_violation_count $side]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    flat::say "worst $word slack [flat::ps $worst] ps, $count endpoints below 0, total [flat::ps $total] ps"
}

# List unconstrained endpoints, which check_timing gives as pins or as names
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $problem 1 end] {
        if {[catch {get_full_name $endpoint} name]} {
            set name $endpoint
        }
        lappend unconstrained $name
    }
}
set listing [open $report a]
puts $listing "\nUnconstrained endpoints: [llength $unconstrained]"
foreach endpoint $unconstrained {
    puts $listing "  $endpoint"
}
close $listing
flat::say "[llength $unconstrained] unconstrained endpoints"
foreach endpoint [lrange $unconstrained 0 9] {
    flat::say "  unconstrained $endpoint"
}

flat::finish
