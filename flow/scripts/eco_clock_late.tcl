# Clock leaves that come too late, brought in by the timing ECO
#
# Sourced by flow/scripts/eco.tcl with the layout's parasitics read, after
# the clock splits and before the listed clock delays and the clock window
# (flow/scripts/eco_clock_window.tcl), which then judge the new arrivals.
# SGR_ECO_CLOCK_LATE gives a clock and a distance in ps: a leaf buffer (a BUF
# cell that drives register clock pins of that clock) whose latest register
# comes more than that distance after the median register of the clock, at
# the slow corner, is late.
#
# The tree builder puts each level's buffer among the sinks that it clusters,
# and a buffer of the fourth level of core_clk's register tree can stand far
# from some of its leaves. On top_route_13's routed tree
# clkbuf_4_11_0_core_clk_regs stood at x 192 um, beside its parent, and drove
# 13 sinks, the leaves of the ingest's port registers among them 50 to 70 um
# east of it on one wide net (53 fF). Those leaves took 56 to 61 ps of wire
# behind it and their registers came at 499 to 505 ps, against a median of
# 430 ps: the latest registers of core_clk, and 38 port registers beyond the
# port skew limit. The clock window can only slow early leaves, so they
# widened the spread that it had to close (runs/top_route_13.rst).
#
# The late leaves are grouped by the buffer that drives them (their parent).
# A group that is part of its parent's sinks goes to a copy of the parent,
# fed from the parent's own input net and placed among the group's leaves,
# so that the long wire is driven by a buffer of the same level and the
# parent's net keeps only the near sinks: no level is added. A group that is
# the whole of its parent's sinks moves its parent to the group's centre. A
# leaf whose parent is not a buffer (a clock gate) or is such a copy already
# is reported and left as it is, and so is a late leaf that stands within
# SGR_ECO_CLOCK_LATE_REACH um (20 by default) of its parent, whose lateness
# does not come from that wire.
#
# Arrivals are the slow corner's late arrivals scaled by 1 / 1.05, the
# midpoint that the clock window and the flat clock report take. The
# copies' nets are estimated from placement in this session (see eco.tcl),
# so the arrivals after the step are estimates until the route.
# ::sgr_split_nets gets the nets to route again and ::sgr_moved_insts the
# moved parents, for the caller to legalize.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(SGR_ECO_CLOCK_LATE) late_clock late_after
set late_reach 20
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_LATE_REACH]} {
    set late_reach $::env(SGR_ECO_CLOCK_LATE_REACH)
}

proc late_mid {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 946 "Late leaves: [get_full_name $pin] has no arrival"
    }
    return [expr {$late / 1.05}]
}

proc late_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register clock pins of the clock by the leaf buffer that drives them; SRAMs
# and the lanes' pins are not registers here, as in the clock window
proc late_leaves {clock} {
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        if {[lmap c [get_property $pin clocks] {get_full_name $c}] ne [list $clock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict lappend leaves [[$driver getInst] getName] $pin
        }
    }
    return $leaves
}

proc late_span {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set mid [late_mid $pin]
        set low [expr {min($low, $mid)}]
        set high [expr {max($high, $mid)}]
    }
    list $low $high
}

set leaves [late_leaves $late_clock]
set mids {}
dict for {name pins} $leaves {
    foreach pin $pins {
        lappend mids [late_mid $pin]
    }
}
if {![llength $mids]} {
    utl::error FLW 947 "Late leaves: $late_clock reaches no register through a buffer"
}
set mids [lsort -real $mids]
set median [lindex $mids [expr {[llength $mids] / 2}]]
set ceiling [expr {$median + $late_after}]
puts [format "Late leaves: %s, %d registers, median %.1f ps, latest %.1f ps; leaves with a register after %.1f ps are brought in" \
    $late_clock [llength $mids] $median [lindex $mids end] $ceiling]

# The late leaves, by parent
set groups [dict create]
set late_count 0
dict for {name pins} $leaves {
    lassign [late_span $pins] low high
    if {$high <= $ceiling} {
        continue
    }
    incr late_count
    set leaf [$block findInst $name]
    set input [[$leaf findITerm A] getNet]
    set driver [$input getFirstOutput]
    set parent [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        puts [format "Late leaves: %s (%d registers to %.1f ps) is not behind a buffer; left as it is" $name [llength $pins] $high]
        continue
    }
    if {[string match *_late* [$parent getName]]} {
        puts [format "Late leaves: %s (%d registers to %.1f ps) is behind %s, a copy already; left as it is" \
            $name [llength $pins] $high [$parent getName]]
        continue
    }
    lassign [late_center $leaf] leaf_x leaf_y
    lassign [late_center $parent] parent_x parent_y
    set reach [expr {(abs($leaf_x - $parent_x) + abs($leaf_y - $parent_y)) / $micron}]
    if {$reach <= $late_reach} {
        puts [format "Late leaves: %s (%d registers to %.1f ps) stands %.1f um from its parent %s; left as it is" \
            $name [llength $pins] $high $reach [$parent getName]]
        continue
    }
    dict lappend groups [$parent getName] $name
}

set copies 0
set moves 0
set ::late_copy_nets {}
dict for {parent_name group} $groups {
    set parent [$block findInst $parent_name]
    set net [[$parent findITerm Y] getNet]
    set feed [[$parent findITerm A] getNet]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    # The group's centre, by its leaves' input pins
    set sum_x 0
    set sum_y 0
    set late_before {}
    foreach name $group {
        lassign [late_center [$block findInst $name]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend late_before [format %.1f [lindex [late_span [dict get $leaves $name]] 1]]
    }
    set count [llength $group]
    set x [expr {round($sum_x / $count - [[$parent getMaster] getWidth] / 2)}]
    set y [expr {round($sum_y / $count)}]
    lassign [late_center $parent] parent_x parent_y
    set distance [expr {(abs($parent_x - $sum_x / $count) + abs($parent_y - $sum_y / $count)) / $micron}]
    if {$count == $sinks} {
        $parent setLocation $x $y
        $parent setPlacementStatus PLACED
        lappend ::sgr_moved_insts $parent_name
        lappend ::sgr_split_nets $net $feed
        incr moves
        puts [format "Late leaves: %s moved %.1f um to the centre of its %d late leaves %s (latest registers %s ps)" \
            $parent_name $distance $count [join $group ,] [join $late_before ,]]
        continue
    }
    set suffix _late
    set index 1
    while {[$block findInst "$parent_name$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
        incr index
        set suffix _late$index
    }
    set copy [odb::dbInst_create $block [$parent getMaster] "$parent_name$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach name $group {
        set iterm [[$block findInst $name] findITerm A]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend ::sgr_split_nets $net $copy_net $feed
    lappend ::late_copy_nets [$copy_net getName]
    incr copies
    puts [format "Late leaves: %d of the %d sinks of %s, %.1f um away, to its copy %s among them: %s (latest registers %s ps)" \
        $count $sinks $parent_name $distance [$copy getName] [join $group ,] [join $late_before ,]]
}
global_connect

# The arrivals after the step, on the estimated nets; the caller reports
# them once it has estimated the edited nets
proc late_report {} {
    global late_clock late_count copies moves ceiling
    set after_mids {}
    set after_late 0
    dict for {name pins} [late_leaves $late_clock] {
        lassign [late_span $pins] low high
        if {$high > $ceiling} {
            incr after_late
        }
        foreach pin $pins {
            lappend after_mids [late_mid $pin]
        }
}
    set after_mids [lsort -real $after_mids]
    puts [format "Late leaves: %d late, %d parents copied and %d moved; now %d late, registers from %.1f to %.1f ps (estimated)" \
        $late_count $copies $moves $after_late [lindex $after_mids 0] [lindex $after_mids end]]
    foreach name $::late_copy_nets {
        report_net -digits 1 $name
    }
}
