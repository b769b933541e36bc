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
# is mended in one of three ways, the first that applies:
# - registers beyond an SRAM from the leaf buffer go to a copy of the
#   buffer, fed from the same parent net and placed among them, so that the
#   copy adds one parent load and no tree level;
# - a leaf buffer more than SGR_ECO_CLOCK_PULL um (10 by default) from the
#   median of its sinks moves to that median (a second ECO pass of
#   top_route_08 found leaf buffers 50 um from their registers, whose far
#   halves the first pass had split off);
# - else the half of the registers, split across the longer side of their
#   box, whose centre lies farther from the buffer goes to a copy.
# A sink's place is its pin's. ::sgr_moved_insts lists the moved buffers, for
# the caller to legalize.
# ::sgr_split_nets lists the nets whose wires are no longer right, for the
# caller to route again.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
# get_property reads slew in the Liberty's time unit, ps for the kit
set limit $::env(SGR_ECO_CLOCK_SLEW)
set ::sgr_split_nets {}
set ::sgr_moved_insts {}
set pull 10
if {[info exists ::env(SGR_ECO_CLOCK_PULL)] && $::env(SGR_ECO_CLOCK_PULL) ne ""} {
    set pull $::env(SGR_ECO_CLOCK_PULL)
}
set pull [expr {$pull * $micron}]

proc split_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A sink's place is its pin's, since a lane's clock pin lies at its edge
proc split_pin {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [split_center [$iterm getInst]]
    }
    list $x $y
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
    if {$driver eq "" || ![llength $sinks]
        || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        puts "Clock split: $name at $ps ps left as it is (no buffer driver)"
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
            lassign [split_pin $iterm] x y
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
    # Else move a leaf buffer that stands far from its sinks to their median
    if {![llength $far]} {
        # The tree's dummy loads (clkload*) move with the buffer and leave
        # the median to the registers
        set loads {}
        set registers {}
        foreach iterm $sinks {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            } else {
                lappend registers $iterm
            }
        }
        if {![llength $registers]} {
            set registers $sinks
            set loads {}
        }
        set xs {}
        set ys {}
        foreach iterm $registers {
            lassign [split_pin $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set middle [expr {[llength $xs] / 2}]
        set median_x [lindex [lsort -integer $xs] $middle]
        set median_y [lindex [lsort -integer $ys] $middle]
        if {abs($driver_x - $median_x) + abs($driver_y - $median_y) > $pull || [llength $registers] < 2} {
            $buffer setLocation [expr {$median_x - [[$buffer getMaster] getWidth] / 2}] $median_y
            $buffer setPlacementStatus PLACED
            lappend ::sgr_moved_insts [$buffer getName]
            lappend ::sgr_split_nets $net [[$buffer findITerm A] getNet]
            foreach iterm $loads {
                set load [$iterm getInst]
                $load setLocation $median_x $median_y
                $load setPlacementStatus PLACED
                lappend ::sgr_moved_insts [$load getName]
                foreach other [$load getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] in {SIGNAL CLOCK}} {
                        lappend ::sgr_split_nets [$other getNet]
                    }
                }
            }
            puts [format "Clock split: %s at %s ps, leaf buffer %s and %d dummy loads moved %.1f um to the median of its %d registers" \
                $name $ps [$buffer getName] [llength $loads] [expr {(abs($driver_x - $median_x) + abs($driver_y - $median_y)) / $micron}] [llength $registers]]
            incr split
            continue
        }
    }
    # Else the far half across the longer side of the registers' box
    if {![llength $far]} {
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -indices [expr {$axis ? $ys : $xs}]]
        set half [expr {[llength $sinks] / 2}]
        set low [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $i}]
        set high [lmap i [lrange $order $half end] {lindex $sinks $i}]
        set centres {}
        foreach group [list $low $high] {
            set sum 0
            foreach iterm $group {
                set sum [expr {$sum + [lindex [split_pin $iterm] $axis]}]
            }
            lappend centres [expr {abs($sum / [llength $group] - ($axis ? $driver_y : $driver_x))}]
        }
        set far [expr {[lindex $centres 0] > [lindex $centres 1] ? $low : $high}]
        set why "the far half across [expr {$axis ? "y" : "x"}]"
    }

    # Copy the leaf buffer onto the parent net, among the far registers
    # A net split by an earlier pass keeps its name; the next copy takes
    # the next free suffix
    set parent [[$buffer findITerm A] getNet]
    set suffix _split
    set index 1
    while {[$block findInst "[$buffer getName]$suffix"] ne "NULL" || [$block findNet "$name$suffix"] ne "NULL"} {
        incr index
        set suffix _split$index
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]$suffix"]
    set far_net [odb::dbNet_create $block "$name$suffix"]
    $far_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $far_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [split_pin $iterm] x y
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
puts "Clock split: $split leaves split or moved"
