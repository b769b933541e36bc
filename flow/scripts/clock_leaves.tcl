# Clock leaf buffers to their registers
#
# The tree builder clusters the sinks of a sparse gated branch (the ring
# node's shadow keys, 64 registers spread between the ring node and the
# configuration block) over up to 50 um and leaves each leaf buffer at its
# H-tree branch point. In top_route_04 one such BUFx24 stood 27 um from its
# eight registers, its routed net had 37.6 fF of wire around the in-flight
# SRAMs, and the clock pins saw up to 329.6 ps of slew at TT against 60 ps.
# On the nets that match SGR_LEAF_PULL_NETS, each leaf buffer that stands more
# than SGR_LEAF_PULL um from the median of its sinks is moved to that median,
# and the moved buffers are legalized.

set pull [expr {$::env(SGR_LEAF_PULL) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set moved {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set listed 0
    foreach pattern $::env(SGR_LEAF_PULL_NETS) {
        if {[string match $pattern [$net getName]]} {
            set listed 1
        }
    }
    if {!$listed} {
        continue
    }
    set driver ""
    set leaf 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            set leaf 0
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {!$leaf || $driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    lassign [$driver getLocation] dx dy
    set box [[$driver getMaster] getWidth]
    if {abs($dx - $x) + abs($dy - $y) <= $pull} {
        continue
    }
    $driver setLocation [expr {$x - $box / 2}] $y
    $driver setPlacementStatus PLACED
    lappend moved [$driver getName]
}
puts "Clock leaf buffers moved to their sinks: [llength $moved]"
if {[llength $moved]} {
    detailed_placement
}
