# Hold endpoints that repair_timing leaves
#
# After the top's tree, repair_timing -hold stopped with RSZ-0064 at -58 ps
# on endpoints with hundreds of ps of setup slack: the ingest registers
# behind a slow leaf, the write data of replay banks 6 and 7 and some config
# counters (runs/top_route_02.rst). This step puts a delay cell in front of
# each such pin alone, one a round, where the pin's setup slack keeps
# SGR_HOLD_FIX_RESERVE ps beyond the cell's delay, until every endpoint's
# hold slack reaches HOLD_SLACK_MARGIN or SGR_HOLD_FIX_ROUNDS rounds have run.
# What it leaves is listed.

# The tree step estimates wires from placement; after global routing the
# caller sets ::sgr_hold_fix_parasitics to global_routing.
if {![info exists ::sgr_hold_fix_parasitics]} {
    set ::sgr_hold_fix_parasitics placement
}
set parasitics $::sgr_hold_fix_parasitics
# Cell names of this step: holdfix_N after the tree, holdfix_grt_N after
# global routing
set prefix [expr {$parasitics eq "placement" ? "holdfix" : "holdfix_grt"}]
set margin $::env(HOLD_SLACK_MARGIN)
set reserve $::env(SGR_HOLD_FIX_RESERVE)
set rounds $::env(SGR_HOLD_FIX_ROUNDS)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells [dict create 15 HB1xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 1e9 HB4xp67_ASAP7_75t_L]

proc hold_fix_endpoints {margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend found [list $pin [get_property $path slack]]
    }
    return $found
}

set added 0
set left_for_setup {}
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set endpoints [hold_fix_endpoints $margin]
    puts [format "Hold fix round %d: %d endpoints below %s ps of hold slack" $round [llength $endpoints] $margin]
    if {![llength $endpoints]} {
        break
    }
    # Read every endpoint's setup slack before the first cell goes in: on
    # global-route parasitics each timing query after an insertion routes
    # the changed nets again
    set setups {}
    foreach item $endpoints {
        lappend setups [get_property [lindex $item 0] slack_max]
    }
    foreach item $endpoints setup $setups {
        lassign $item pin slack
        set deficit [expr {$margin - $slack}]
        dict for {limit cell_name} $cells {
            if {$deficit <= $limit} {
                break
            }
        }
        set cost [expr {3.0 * $deficit}]
        if {![string is double -strict $setup] || $setup < $cost + $reserve} {
            lappend left_for_setup [get_full_name $pin]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set name "${prefix}_${added}"
        insert_buffer -load_pins $pin -buffer_cell $cell_name \
            -buffer_name $name -net_name ${name}_net -location [list $x $y]
        incr added
    }
}
estimate_parasitics -$parasitics
set endpoints [hold_fix_endpoints $margin]
set left_for_setup [lsort -unique $left_for_setup]
puts "Hold fix: $added delay cells added; [llength $endpoints] endpoints still below $margin ps, [llength $left_for_setup] of them left for their setup slack"
foreach item [lrange [lsort -real -index 1 $endpoints] 0 9] {
    lassign $item pin slack
    puts [format "Hold fix: left %s at %.1f ps" [get_full_name $pin] $slack]
}
