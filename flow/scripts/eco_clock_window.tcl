# Clock leaves that come too early, slowed in the timing ECO
#
# Sourced by flow/scripts/eco.tcl with the layout's parasitics read, after
# the clock splits and the listed clock delays and before any repair, which
# then sees the new arrivals. SGR_ECO_CLOCK_WINDOW gives a clock and a window
# in ps: every register clock pin of that clock should arrive within the
# window of the latest one at the slow corner.
#
# The latest registers of core_clk sit behind clock gates whose branches the
# tree builder balanced with delay buffers on its own estimates; on
# top_route_11's wires the header gate's 32 registers arrived at 484 to 492 ps
# (midpoints at SS), the earliest leaves of the configuration snapshot gate
# at 388 ps, and the spread was 104.3 ps against 100 (runs/top_route_11.rst).
# This step mends the early end, where the cells can be slowed in place:
# each leaf buffer (a BUF cell that drives register clock pins) whose
# earliest register lies more than the window before the latest register
# takes the strongest smaller buffer that brings it within the window, as
# long as every clock pin that it drives keeps SGR_ECO_CLOCK_WINDOW_SLEW ps
# of slew or less at SS (40 by default; sign-off's limit is 60 ps at TT) and
# none passes the latest register. A smaller buffer gains a few ps (BUFx24 to
# BUFx8 about 3 ps on 15 registers, on top_route_11's database); a leaf that
# no size brings within the window goes behind a buffer of its own
# (SGR_ECO_CLOCK_WINDOW_BUFFER, BUFx4 by default) and is sized again. SRAMs
# and the lanes' core_clk pins, which the top delivers early, are not counted.
#
# Arrivals are the slow corner's late arrivals scaled by 1 / 1.05, the
# midpoint between early and late under the constraints' 5% derates, which
# the flat clock report (scripts/clock_report.tcl) takes as each register's
# arrival. The wires stay: a resized leaf keeps its place and its nets, and
# the caller legalizes it and the added buffers and routes their nets again.
# The added buffers' new nets have no parasitics in this session (EST-0027),
# so their delay is an estimate until the route.

set block [ord::get_db_block]
lassign $::env(SGR_ECO_CLOCK_WINDOW) window_clock window
set window_slew 40
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW_SLEW]} {
    set window_slew $::env(SGR_ECO_CLOCK_WINDOW_SLEW)
}
set window_buffer BUFx4_ASAP7_75t_L
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW_BUFFER]} {
    set window_buffer $::env(SGR_ECO_CLOCK_WINDOW_BUFFER)
}
# Buffers from the strongest down, of the tree's own threshold voltage
set window_sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

# The late arrival at the slow corner: the pin's worst late arrival, since
# the slow corner is the later of the two
proc window_mid {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 944 "Clock window: [get_full_name $pin] has no arrival"
    }
    return [expr {$late / 1.05}]
}

# Register clock pins of the clock, by the buffer that drives them
set window_leaves [dict create]
set window_pins {}
foreach pin [all_registers -clock_pins] {
    # SRAMs and the lanes (whose core_clk pins the top delivers early) are
    # not registers of the window
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [get_property [get_cells -of_objects $pin] is_memory]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne [list $window_clock]} {
        continue
    }
    lappend window_pins $pin
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                dict lappend window_leaves [$inst getName] $pin
            }
        }
    }
}
if {![llength $window_pins]} {
    utl::error FLW 945 "Clock window: $window_clock reaches no register"
}

set latest -1e9
set earliest 1e9
foreach pin $window_pins {
    set mid [window_mid $pin]
    set latest [expr {max($latest, $mid)}]
    set earliest [expr {min($earliest, $mid)}]
}
set floor [expr {$latest - $window}]
puts [format "Clock window: %s, %d registers from %.1f to %.1f ps, spread %.1f ps; leaves earlier than %.1f ps are slowed" \
    $window_clock [llength $window_pins] $earliest $latest [expr {$latest - $earliest}] $floor]

# The earliest and latest arrival and the worst slew of a leaf's registers
proc window_leaf {pins} {
    set low 1e9
    set high -1e9
    set slew 0
    foreach pin $pins {
        set mid [window_mid $pin]
        set low [expr {min($low, $mid)}]
        set high [expr {max($high, $mid)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list $low $high $slew
}

# Try each buffer size below the leaf's present one; keep the strongest that
# brings its earliest register to the floor, else the one that comes
# closest, as long as the slew and the latest register hold. Return the
# kept master and the earliest arrival with it.
proc window_resize {name pins floor latest} {
    global window_sizes window_slew
    set master [get_property [get_cells $name] ref_name]
    regexp {^(BUF[^_]+)(_.*)$} $master -> size suffix
    set start [lsearch -exact $window_sizes $size]
    lassign [window_leaf $pins] best_low
    set best $master
    foreach candidate [lrange $window_sizes [expr {$start + 1}] end] {
        set cell [lindex [get_lib_cells -quiet */$candidate$suffix] 0]
        if {$cell eq "" || [get_property $cell dont_use]} {
            continue
        }
        replace_cell [get_cells $name] $cell
        lassign [window_leaf $pins] low high slew
        if {$slew > $window_slew || $high > $latest} {
            break
        }
        if {$low > $best_low} {
            set best $candidate$suffix
            set best_low $low
        }
        if {$low >= $floor} {
            break
        }
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    list $best $best_low
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set window_inserted 0
set window_original [dict create]
set window_behind [dict create]
# A leaf's size changes its parent's load and so its siblings' arrival: the
# leaves are gone through again until none is early or none changes
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    set short 0
    dict for {name pins} $window_leaves {
        set inst [$block findInst $name]
        lassign [window_leaf $pins] low high slew
        if {$low >= $floor} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF[^_]+)(_.*)$} $master -> size suffix] || [lsearch -exact $window_sizes $size] < 0} {
            puts "Clock window: $name ($master) is not among the sizes; left as it is"
            incr short
            continue
        }
        if {![dict exists $window_original $name]} {
            dict set window_original $name $master
        }
        lassign [window_resize $name $pins $floor $latest] best best_low
        set how "$master to $best"
        set inserted 0
        # Too early still: the leaf at its first size, behind a buffer of its
        # own (SGR_ECO_CLOCK_WINDOW_BUFFER), then sized again
        if {$best_low < $floor && ![dict exists $window_behind $name]} {
            set first [dict get $window_original $name]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$first] 0]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set buffer_name eco_window_$window_inserted
            insert_buffer -load_pins [get_pins $name/A] -buffer_cell $window_buffer \
                -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list $x $y]
            dict set window_behind $name $buffer_name
            incr window_inserted
            set inserted 1
            lassign [window_resize $name $pins $floor $latest] best best_low
            set how "behind $window_buffer, $first to $best"
        }
        if {$best ne $master || $inserted} {
            incr changed
        }
        if {$best_low < $floor} {
            incr short
        }
        puts [format "Clock window: round %d, %s, %d registers from %.1f ps, %s, now from %.1f ps" \
            $round $name [llength $pins] $low $how $best_low]
    }
    # Count again after the round, since a later leaf's change moves an
    # earlier one's siblings
    set short 0
    dict for {name pins} $window_leaves {
        if {[lindex [window_leaf $pins] 0] < $floor} {
            incr short
        }
    }
    puts "Clock window: round $round changed $changed leaves; $short leaves still early"
    if {!$short || !$changed} {
        break
    }
}
set window_resized 0
dict for {name first} $window_original {
    if {[get_property [get_cells $name] ref_name] ne $first} {
        incr window_resized
    }
}

set earliest 1e9
foreach pin $window_pins {
    set earliest [expr {min($earliest, [window_mid $pin])}]
}
puts [format "Clock window: %d leaves resized, %d behind a buffer of their own, %d still early; registers from %.1f to %.1f ps, spread %.1f ps" \
    $window_resized $window_inserted $short $earliest $latest [expr {$latest - $earliest}]]
