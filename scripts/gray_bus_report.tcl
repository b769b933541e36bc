# Gray bus delay and spread of the flat sgr_top

source [file join [file dirname [info script]] timing_session.tcl]

flat::start "gray_bus_report [flat::setting TIMING_CORNER]"
flat::load
set report [flat::setting TIMING_REPORT]
file mkdir [file dirname $report]

# Limits of the specification, in ps
set delay_limit 700
set spread_limit 200

# Each lane's two pointers, each crossing through an sgr_sync whose first
# stage is sync_meta. Synthesis may merge a pointer bit with an equal register
# of another name (wr_gray[1] with wr_position[2]), so a bit is found from its
# first stage back to the one register that launches it, on the pointer's clock.
set buses {
    {write pointer} rx_clk u_read.u_wr_gray_sync
    {read pointer} core_clk u_write.u_rd_gray_sync
}

# Measure one bit from its launching register to the first stage
proc measure_bit {lane clock stage_pin index} {
    set stage_name [get_full_name $stage_pin]
    set starts [get_fanin -to $stage_pin -startpoints_only -flat]
    if {[llength $starts] != 1} {
        flat::cannot "$stage_name has [llength $starts] start points, not one register"
    }
    set start [lindex $starts 0]
    set start_name [get_full_name $start]
    set start_clocks [lmap one [get_property $start clocks] {get_full_name $one}]
    if {![get_property $start is_register_clock] || [string first $lane/ $start_name] != 0 || $start_clocks ne $clock} {
        flat::cannot "$stage_name is launched from $start_name on {$start_clocks}, not from a register of $lane on $clock"
    }
    lassign [flat::arrival $start] clock_early clock_late
    lassign [flat::arrival $stage_pin {rise fall}] data_early data_late
    set register [string range [get_full_name [get_cells -of_objects $start]] [string length $lane/] end]
    return [list $index $register $clock_early $clock_late $data_early $data_late [expr {$data_late - $clock_late}]]
}

# Write the report's header
set out [open $report w]
puts $out "Gray buses of the flat sgr_top, $flat::corner corner, $flat::mode mode"
puts $out ""
puts $out "Delay is the late arrival at the first synchronizer stage's D pin less the"
puts $out "late arrival at the launching register's clock pin, with the constraints' 5%"
puts $out "derates (limit $delay_limit ps). Spread is the latest late arrival at the first"
puts $out "stage less the earliest early arrival, over the bus's bits, each counted from"
puts $out "the launching clock's edge at its top pin, so the launching registers' own"
puts $out "skew and the derates both count against it (limit $spread_limit ps)."

# Measure and judge every bus of every lane
foreach lane $flat::lanes {
    regexp {(\d+)$} $lane -> lane_index
    foreach {bus clock stage} $buses {
        if {$clock eq "rx_clk"} {
            set clock rx_clk$lane_index
        }
        set label "$lane $bus"
        set pins [get_pins -quiet $lane/$stage.sync_meta*/D]
        set bits {}
        foreach pin $pins {
            if {![regexp {sync_meta\[(\d+)\]} [get_full_name $pin] -> index]} {
                flat::cannot "[get_full_name $pin] is no bit of a bus"
            }
            lappend bits [measure_bit $lane $clock $pin $index]
        }
        if {[llength $bits] < 2} {
            flat::cannot "$label has [llength $bits] first-stage bits under $lane/$stage"
        }
        set bits [lsort -integer -index 0 $bits]
        set registers [lsort -unique [lmap bit $bits {lindex $bit 1}]]
        if {[llength $registers] != [llength $bits]} {
            flat::cannot "$label has [llength $bits] bits but only [llength $registers] launching registers"
        }

        # Judge delay and spread
        set worst_delay -1e9
        set latest -1e9
        set earliest 1e9
        foreach bit $bits {
            lassign $bit index name clock_early clock_late data_early data_late delay
            if {$delay > $worst_delay} {
                set worst_delay $delay
                set worst_bit $index
            }
            set latest [expr {max($latest, $data_late)}]
            set earliest [expr {min($earliest, $data_early)}]
        }
        set spread [expr {$latest - $earliest}]
        set delay_verdict [expr {$worst_delay <= $delay_limit ? "PASS" : "FAIL"}]
        set spread_verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
        if {$delay_verdict eq "FAIL"} {
            flat::miss "$label delay [flat::ps $worst_delay] ps at bit $worst_bit is over $delay_limit ps"
        }
        if {$spread_verdict eq "FAIL"} {
            flat::miss "$label spread [flat::ps $spread] ps is over $spread_limit ps"
        }
        flat::say "$label: [llength $bits] bits, delay [flat::ps $worst_delay] ps, spread [flat::ps $spread] ps"

        # Write the bus's table
        puts $out ""
        puts $out "$label, $flat::corner corner ($clock to $stage.sync_meta)"
        puts $out [format "%-4s %-40s %21s %21s %9s" Bit "Launching register" "Clock pin ps" "First stage D ps" "Delay ps"]
        puts $out [format "%-4s %-40s %21s %21s %9s" "" "" "early / late" "early / late" "late"]
        foreach bit $bits {
            lassign $bit index name clock_early clock_late data_early data_late delay
            set clock_range "[flat::ps $clock_early] / [flat::ps $clock_late]"
            set data_range "[flat::ps $data_early] / [flat::ps $data_late]"
            puts $out [format "%-4s %-40s %21s %21s %9s" $index $name $clock_range $data_range [flat::ps $delay]]
        }
        puts $out "Worst delay [flat::ps $worst_delay] ps at bit $worst_bit, limit $delay_limit ps: $delay_verdict"
        puts $out "Spread [flat::ps $spread] ps ([flat::ps $latest] less [flat::ps $earliest]), limit $spread_limit ps: $spread_verdict"
    }
}
close $out
flat::say "wrote $report"

flat::finish
