# Clock leaves over the slew limit, split in the timing ECO
#
# Sourced by flow/scripts/eco.tcl with the layout's parasitics read. The
# tree builder clusters a leaf's registers by place alone, so a leaf buffer
# can drive registers on both sides of an SRAM, whose wire then runs round
# the SRAM, or registers spread far along a channel. In top_route_07 the
# in-flight table's close clock leaf (13 registers, a BUFx24 in the channel
# east of way 0's SRAM, 4 registers west of it) had 180 um of wire round the
# SRAM's north end and 194.1 ps of slew at TT against 60 ps.
#
# Each clock net whose worst register clock pin has more than
# SGR_ECO_CLOCK_SLEW ps of slew (the slow corner of the read parasitics)
# gives its far registers to a copy of its leaf buffer, fed from the same
# parent net and placed among them, so that the copy adds one parent load
# and no tree level. The far registers are those beyond an SRAM from the
# buffer, or else the half of the registers, split across the longer side
# of their box, whose centre lies farther from the buffer.
# ::sgr_split_nets lists the nets whose wires are no longer right, for the
# caller to route again.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
# get_property reads slew in the Liberty's time unit, ps for the kit
set limit $::env(SGR_ECO_CLOCK_SLEW)
set ::sgr_split_nets {}

proc split_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# The clock nets over the limit, with their worst register pin
set worst [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
    }
}
puts "Clock split: [dict size $worst] clock nets over $limit ps"

set split 0
dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set ps [format %.1f $slew]
    if {$driver eq "" || [llength $sinks] < 2
        || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        puts "Clock split: $name at $ps ps left as it is (no buffer driver or one sink)"
        continue
    }
    set buffer [$driver getInst]
    lassign [split_center $buffer] driver_x driver_y

    # Registers beyond an SRAM from the buffer
    set far {}
    foreach box $macros {
        if {$driver_y < [$box yMin] || $driver_y > [$box yMax]} {
            continue
        }
        set beyond {}
        foreach iterm $sinks {
            lassign [split_center [$iterm getInst]] x y
            if {$y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            if {($driver_x < [$box xMin] && $x > [$box xMax]) || ($driver_x > [$box xMax] && $x < [$box xMin])} {
                lappend beyond $iterm
            }
        }
        if {[llength $beyond] && [llength $beyond] < [llength $sinks]} {
            set far $beyond
            set why "beyond the SRAM at x [format %.1f [expr {[$box xMin] / $micron}]] um"
            break
        }
    }
    # Else the far half across the longer side of the registers' box
    if {![llength $far]} {
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [split_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -indices [expr {$axis ? $ys : $xs}]]
        set half [expr {[llength $sinks] / 2}]
        set low [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $i}]
        set high [lmap i [lrange $order $half end] {lindex $sinks $i}]
        set centres {}
        foreach group [list $low $high] {
            set sum 0
            foreach iterm $group {
                set sum [expr {$sum + [lindex [split_center [$iterm getInst]] $axis]}]
            }
            lappend centres [expr {abs($sum / [llength $group] - ($axis ? $driver_y : $driver_x))}]
        }
        set far [expr {[lindex $centres 0] > [lindex $centres 1] ? $low : $high}]
        set why "the far half across [expr {$axis ? "y" : "x"}]"
    }

    # Copy the leaf buffer onto the parent net, among the far registers
    set parent [[$buffer findITerm A] getNet]
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
    set far_net [odb::dbNet_create $block "${name}_split"]
    $far_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $far_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [split_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $far_net
    }
    set count [llength $far]
    $copy setLocation [expr {$sum_x / $count - [[$buffer getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    lappend ::sgr_split_nets $net $far_net $parent
    puts "Clock split: $name at $ps ps, $count of [llength $sinks] registers ($why) to [$copy getName]"
    incr split
}
global_connect
puts "Clock split: $split leaves split"
