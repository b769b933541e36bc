# Clock gate branch balancing
#
# The tree builder balances a clock gate's branch against the free register
# tree only coarsely: on the placed top, the registers behind the in-flight
# table's result gate were clocked about 50 ps before the free registers and
# the SRAMs beside them, which cost the SRAM read path that much of its cycle
# and widened the skew of core_clk (runs/top_route_02.rst). This step delays
# each early gated branch of SGR_BALANCE_CLOCK by buffers at the gate's output,
# one a round, until its registers' mean late arrival lies within
# SGR_BALANCE_TOLERANCE ps of the median over all of the clock's registers.
# Branches that come late are left as they are. Hold repair follows.

set clock_name $::env(SGR_BALANCE_CLOCK)
set tolerance $::env(SGR_BALANCE_TOLERANCE)
set buffer_cell $::env(SGR_BALANCE_BUFFER)
set max_rounds 6
set block [ord::get_db_block]

# Follow a register's clock net up through buffers and inverters to the
# clock gate that drives it, or to the port
proc balance_gate_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the clock's register clock pins, leaving out memories and blocks,
# with their gates
set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 932 "[get_full_name $pin] has no pin in the database"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lappend sinks [list $pin [balance_gate_of $iterm]]
}
if {[llength $sinks] < 100} {
    utl::error FLW 930 "Clock balancing found only [llength $sinks] registers on $clock_name"
}

proc balance_late {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 931 "[get_full_name $pin] has no arrival"
    }
    return $late
}

# Measure every gate's branch against the median
proc balance_measure {sinks} {
    set all {}
    set branch [dict create]
    foreach sink $sinks {
        lassign $sink pin gate
        set late [balance_late $pin]
        lappend all $late
        if {$gate ne ""} {
            dict lappend branch $gate $late
        }
    }
    set all [lsort -real $all]
    set median [lindex $all [expr {[llength $all] / 2}]]
    set spread [expr {[lindex $all end] - [lindex $all 0]}]
    return [list $median $spread $branch]
}

set added 0
for {set round 0} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [balance_measure $sinks] median spread branch
    set early {}
    dict for {gate lates} $branch {
        set mean [expr {[tcl::mathop::+ {*}$lates] / double([llength $lates])}]
        if {$median - $mean > $tolerance} {
            lappend early [list $gate $mean [llength $lates]]
        }
    }
    puts [format "Clock balancing round %d: median %.1f ps, spread %.1f ps, %d of %d gate branches early by more than %s ps" \
        $round $median $spread [llength $early] [dict size $branch] $tolerance]
    if {![llength $early] || $round == $max_rounds} {
        break
    }
    foreach item $early {
        lassign $item gate mean count
        set gclk [$gate findITerm GCLK]
        set net [$gclk getNet]
        lassign [$gate getLocation] x y
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set name "clkbal_${added}"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]]
        incr added
    }
}
foreach net [$block getNets] {
    if {[string match clkbal_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "Clock balancing: $added buffers added at clock gate outputs"
