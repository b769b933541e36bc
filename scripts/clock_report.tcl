# Clock insertion and skew of the flat sgr_top

source [file join [file dirname [info script]] timing_session.tcl]

flat::start "clock_report [flat::setting TIMING_CORNER]"
flat::load
set report [flat::setting TIMING_REPORT]
file mkdir [file dirname $report]

# Limits of the specification, in ps
set limits(core_clk) {595 100}
set limits(rx_clk) {350 80}
set sram_target 20

# Sort register clock pins by clock and by level
flat::say "measuring the register clock pins"
set unclocked {}
foreach entry [flat::register_clocks] {
    lassign $entry pin clocks
    set name [get_full_name $pin]
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    set level top
    regexp {^(u_lane\d)/} $name -> level
    lappend sinks([lindex $clocks 0]) [list $name $level {*}[flat::arrival $pin]]
}
if {[llength $unclocked]} {
    flat::miss "[llength $unclocked] registers are reached by no clock or by several, the first: [lindex $unclocked 0]"
}

# Measure a group of sinks against a reference arrival
proc measure {group reference} {
    lassign $reference reference_early reference_late
    set reference_mid [expr {($reference_early + $reference_late) / 2.0}]
    set insertion -1e9
    set earliest 1e9
    set latest -1e9
    foreach sink $group {
        lassign $sink name level early late
        set mid [expr {($early + $late) / 2.0 - $reference_mid}]
        if {$late - $reference_late > $insertion} {
            set insertion [expr {$late - $reference_late}]
            set deepest $name
        }
        if {$mid < $earliest} {
            set earliest $mid
            set first $name
        }
        if {$mid > $latest} {
            set latest $mid
            set last $name
        }
    }
    return [list [llength $group] $insertion [expr {$latest - $earliest}] $deepest $first $last $earliest $latest]
}

# Judge one clock and keep its table row
proc judge {label group reference kind} {
    global limits rows
    lassign $limits($kind) insertion_limit skew_limit
    if {![llength $group]} {
        flat::miss "$label reaches no register"
        return
    }
    lassign [measure $group $reference] count insertion skew deepest first last
    set verdict PASS
    if {$insertion > $insertion_limit} {
        flat::miss "$label insertion [flat::ps $insertion] ps is over $insertion_limit ps at $deepest"
        set verdict FAIL
    }
    if {$skew > $skew_limit} {
        flat::miss "$label skew [flat::ps $skew] ps is over $skew_limit ps, from $first to $last"
        set verdict FAIL
    }
    lappend rows [list $label $count [flat::ps $insertion] $insertion_limit [flat::ps $skew] $skew_limit $verdict $deepest]
    flat::say "$label: $count registers, insertion [flat::ps $insertion] ps, skew [flat::ps $skew] ps, $verdict"
}

set rows {}

# Judge core_clk from the top pin, top and lanes together
if {![info exists sinks(core_clk)]} {
    set sinks(core_clk) {}
}
judge core_clk $sinks(core_clk) {0 0} core_clk

# Judge each lane's rx_clk from its own lane pin
foreach lane $flat::lanes {
    regexp {(\d+)$} $lane -> index
    set clock rx_clk$index
    set drivers [flat::drivers_of [get_pins $lane/rx_clk]]
    if {[llength $drivers] != 1} {
        flat::cannot "$lane/rx_clk has [llength $drivers] drivers outside the lane"
    }
    set own {}
    if {[info exists sinks($clock)]} {
        foreach sink $sinks($clock) {
            if {[lindex $sink 1] eq $lane} {
                lappend own $sink
            }
        }
    }
    judge "$clock ($lane/rx_clk)" $own [flat::arrival [lindex $drivers 0]] rx_clk
}

# Break core_clk down by level
set levels {}
foreach level [concat top $flat::lanes] {
    set group [lsearch -all -inline -index 1 $sinks(core_clk) $level]
    if {![llength $group]} {
        continue
    }
    lassign [measure $group {0 0}] count insertion skew deepest first last earliest latest
    lappend levels [list $level $count [flat::ps $earliest] [flat::ps $latest] [flat::ps $insertion]]
}

# Place each SRAM clock pin against the registers that drive its inputs
flat::say "placing the SRAM clock pins"
set srams {}
foreach cell [get_cells -hierarchical -filter "is_memory" *] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
        flat::cannot "$name has [llength $clock_pin] register clock pins"
    }
    lassign [flat::arrival $clock_pin] early late
    set sram_mid [expr {($early + $late) / 2.0}]
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
    set offsets {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lassign [flat::arrival $start] early late
            lappend offsets [expr {$sram_mid - ($early + $late) / 2.0}]
        }
    }
    if {![llength $offsets]} {
        flat::cannot "no register drives the inputs of $name"
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set over 0
    foreach offset $offsets {
        if {abs($offset) > $sram_target} {
            incr over
        }
    }
    lappend srams [list $name [flat::ps $sram_mid] [llength $offsets] [flat::ps $low] [flat::ps $high] $over]
    flat::say "$name: clock [flat::ps $sram_mid] ps, [llength $offsets] launching registers, SRAM minus register [flat::ps $low] to [flat::ps $high] ps, $over beyond $sram_target ps"
}

# Write the report
set out [open $report w]
puts $out "Clock trees of the flat sgr_top, $flat::corner corner, $flat::mode mode"
puts $out ""
puts $out "Arrivals are those of the rising edge at each register clock pin, with the"
puts $out "constraints' 5% derates. Insertion is the largest late arrival, counted from"
puts $out "the top pin for core_clk and from the driver of u_laneN/rx_clk for rx_clkN (the"
puts $out "top port itself when the top adds no buffer). Skew is the spread of the"
puts $out "midpoints between early and late arrival, as the sign-off command counts its"
puts $out "own clock skew. SRAM clock pins are not registers here and are placed below."
puts $out ""
puts $out [format "%-24s %9s %10s %6s %8s %6s %-7s %s" Clock Registers Insertion Limit Skew Limit Verdict "Latest register"]
foreach row $rows {
    puts $out [format "%-24s %9s %10s %6s %8s %6s %-7s %s" {*}$row]
}
puts $out ""
puts $out "core_clk by level (midpoint arrivals, ps)"
puts $out [format "%-10s %9s %9s %9s %10s" Level Registers Earliest Latest Insertion]
foreach row $levels {
    puts $out [format "%-10s %9s %9s %9s %10s" {*}$row]
}
puts $out ""
puts $out "SRAM clock pins against the registers that drive their inputs (target $sram_target ps, not judged)"
puts $out [format "%-44s %9s %9s %9s %9s %6s" SRAM "Clock ps" Registers "Min ps" "Max ps" Beyond]
foreach row $srams {
    puts $out [format "%-44s %9s %9s %9s %9s %6s" {*}$row]
}
if {[llength $unclocked]} {
    puts $out ""
    puts $out "Registers reached by no clock or by several: [llength $unclocked]"
    foreach name $unclocked {
        puts $out "  $name"
    }
}
close $out
flat::say "wrote $report"

flat::finish
