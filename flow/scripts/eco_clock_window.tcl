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
# each leaf buffer (a BUF cell that drives register clock pins and the
# tree's dummy loads, and no other buffer, clock gate or SRAM) whose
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
# A leaf is slowed only as far as the paths that its registers launch allow:
# its registers' worst setup slack at SS, less SGR_ECO_CLOCK_WINDOW_SETUP ps
# (20 by default), bounds how much later any of its registers may come. A
# leaf whose launched paths lack that slack keeps its arrival, and one goes
# behind an added buffer only with SGR_ECO_CLOCK_WINDOW_ROOM ps of it (60 by
# default), that buffer taking a stronger size where it still costs more
# than they allow (the step counts any leaf that remains so). Without that
# bound the window put the leaf of the merge's group registers behind two
# BUFx4 in series, 52.0 and 26.9 ps, and the field extraction's msg_valid
# path from them missed setup by 29.6 ps at sign-off (runs/top_route_13.rst).
#
# A leaf's own buffer goes in front of it by default. With
# SGR_ECO_CLOCK_WINDOW_AFTER = 1 it goes after it instead: the leaf then
# drives the buffer alone and the buffer drives the registers. The parent's
# net then keeps its pins and its extracted parasitics, where a buffer in
# front of the leaf takes them away: in top_route_16's second pass the
# estimate of a parent net that had lost them moved the leaves under it by up
# to 25 ps from one round to the next, and the step did not settle.
#
# Arrivals are the slow corner's late arrivals scaled by 1 / 1.05, the
# midpoint between early and late under the constraints' 5% derates, which
# the flat clock report (scripts/clock_report.tcl) takes as each register's
# arrival. The wires stay: a resized leaf keeps its place and its nets, and
# the caller legalizes it and the added buffers and routes their nets again.
# The step edits the database directly (see window_swap); a resized leaf's
# nets keep their parasitics, and a leaf put behind a buffer has its parent
# net and the buffer's net estimated from placement (eco_estimate_nets in
# eco_procs.tcl), so their delay is an estimate until the route.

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
set window_setup 20
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW_SETUP]} {
    set window_setup $::env(SGR_ECO_CLOCK_WINDOW_SETUP)
}
set window_room 60
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW_ROOM]} {
    set window_room $::env(SGR_ECO_CLOCK_WINDOW_ROOM)
}
set window_after [env_var_equals SGR_ECO_CLOCK_WINDOW_AFTER 1]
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
    # A leaf drives register clock pins and the tree's dummy loads only: a
    # buffer that also drives buffers, clock gates or an SRAM would slow all
    # of those with its registers
    set driver ""
    set pure 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]] && ![string match clkload* [$inst getName]]} {
            set pure 0
        }
    }
    if {$driver ne "" && $pure && [string match BUF* [[$driver getMaster] getName]]} {
        dict lappend window_leaves [$driver getName] $pin
    }
}
if {![llength $window_pins]} {
    utl::error FLW 945 "Clock window: $window_clock reaches no register"
}

set latest -1e9
set earliest 1e9
foreach pin $window_pins {
    set mid [window_mid $pin]
    if {$mid > $latest} {
        set latest_pin [get_full_name $pin]
    }
    set latest [expr {max($latest, $mid)}]
    set earliest [expr {min($earliest, $mid)}]
}
set floor [expr {$latest - $window}]
puts [format "Clock window: %s, %d registers from %.1f to %.1f ps (%s), spread %.1f ps; leaves earlier than %.1f ps are slowed" \
    $window_clock [llength $window_pins] $earliest $latest $latest_pin [expr {$latest - $earliest}] $floor]

# Each leaf's floor. With SGR_ECO_CLOCK_WINDOW_SRAM_LATE, no register that
# launches an SRAM's inputs should come more than that many ps before the
# SRAM's clock: a leaf whose registers launch into an SRAM has that SRAM's
# clock less SGR_ECO_CLOCK_WINDOW_SRAM_LATE as its floor, where that is
# above the window's (and below the latest register). The SRAM's clock is
# the one that flow/scripts/eco_sram_clocks.tcl estimated where it moved
# the SRAM's clock buffer, else its present arrival.
set leaf_floors [dict create]
dict for {name pins} $window_leaves {
    dict set leaf_floors $name $floor
}
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW_SRAM_LATE]} {
    set sram_late $::env(SGR_ECO_CLOCK_WINDOW_SRAM_LATE)
    set sram_floor [dict create]
    foreach cell [get_cells -hierarchical -filter "is_memory" *] {
        set name [get_full_name $cell]
        if {[info exists ::sgr_sram_clock] && [dict exists $::sgr_sram_clock $name]} {
            set clock [dict get $::sgr_sram_clock $name]
        } else {
            set clock [window_mid [get_pins -of_objects $cell -filter "is_register_clock"]]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                set full [get_full_name $start]
                if {![dict exists $sram_floor $full] || [dict get $sram_floor $full] < $clock - $sram_late} {
                    dict set sram_floor $full [expr {$clock - $sram_late}]
                }
            }
        }
    }
    set raised 0
    dict for {name pins} $window_leaves {
        set leaf_floor $floor
        foreach pin $pins {
            set full [get_full_name $pin]
            if {[dict exists $sram_floor $full]} {
                set leaf_floor [expr {max($leaf_floor, min($latest, [dict get $sram_floor $full]))}]
            }
        }
        if {$leaf_floor > $floor} {
            incr raised
        }
        dict set leaf_floors $name $leaf_floor
    }
    puts [format "Clock window: %d leaves launch into SRAMs and have a floor above %.1f ps, %.1f ps before the SRAM's clock" \
        $raised $floor $sram_late]
}

# The earliest and latest arrival and the worst slew of a leaf's registers,
# and how much later than at the start of the step its registers come (the
# most of any, in late arrival at SS)
proc window_leaf {pins} {
    set low 1e9
    set high -1e9
    set slew 0
    set shift -1e9
    foreach pin $pins {
        set mid [window_mid $pin]
        set low [expr {min($low, $mid)}]
        set high [expr {max($high, $mid)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set shift [expr {max($shift, ($mid - [dict get $::window_start [get_full_name $pin]]) * 1.05)}]
    }
    list $low $high $slew $shift
}

# The worst setup slack at SS of the paths that a leaf's registers launch
proc window_launch_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set slack [get_property $out slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Give an instance another master in the database. The window edits the
# database directly, so that a resized leaf's nets keep the extraction's
# parasitics, where a resizer command would estimate them again.
proc window_swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        utl::error FLW 954 "Clock window: no master $master"
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster $found
    }
}

# Try each buffer size below the leaf's present one; keep the strongest that
# brings its earliest register to the floor, else the one that comes
# closest, as long as the slew and the latest register hold. Return the
# kept master and the earliest arrival with it.
proc window_resize {name pins floor latest allowed} {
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
        window_swap $name $candidate$suffix
        lassign [window_leaf $pins] low high slew shift
        if {$slew > $window_slew || $high > $latest || $shift > $allowed} {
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
    window_swap $name $best
    list $best $best_low
}

# Each register's arrival at the start, and each leaf's launch slack
set ::window_start [dict create]
foreach pin $window_pins {
    dict set ::window_start [get_full_name $pin] [window_mid $pin]
}
set window_allowed [dict create]
set window_held 0

set micron [expr {double([$block getDbUnitsPerMicron])}]
set window_inserted 0
set window_over 0
set window_original [dict create]
set window_behind [dict create]
# A leaf's size changes its parent's load and so its siblings' arrival: the
# leaves are gone through again until none is early or none changes
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    set short 0
    dict for {name pins} $window_leaves {
        set inst [$block findInst $name]
        set leaf_floor [dict get $leaf_floors $name]
        lassign [window_leaf $pins] low high slew
        if {$low >= $leaf_floor} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF[^_]+)(_.*)$} $master -> size suffix] || [lsearch -exact $window_sizes $size] < 0} {
            puts "Clock window: $name ($master) is not among the sizes; left as it is"
            incr short
            continue
        }
        if {![dict exists $window_allowed $name]} {
            dict set window_allowed $name [expr {[window_launch_slack $pins] - $window_setup}]
        }
        set allowed [dict get $window_allowed $name]
        if {[lindex [window_leaf $pins] 3] >= $allowed} {
            if {![dict exists $window_original $name]} {
                incr window_held
                puts [format "Clock window: round %d, %s, %d registers from %.1f ps, launch slack %.1f ps; left as it is" \
                    $round $name [llength $pins] $low [expr {$allowed + $window_setup}]]
            }
            incr short
            continue
        }
        if {![dict exists $window_original $name]} {
            dict set window_original $name $master
        }
        lassign [window_resize $name $pins $leaf_floor $latest $allowed] best best_low
        set how "$master to $best"
        set inserted 0
        # Too early still: the leaf at its first size, behind a buffer of its
        # own (SGR_ECO_CLOCK_WINDOW_BUFFER), then sized again. Only a leaf
        # whose launched paths have SGR_ECO_CLOCK_WINDOW_ROOM ps (60 by
        # default) to spare goes behind one; should the buffer still delay
        # it more than they allow, the buffer takes a stronger size.
        if {$best_low < $leaf_floor && ![dict exists $window_behind $name] && $allowed >= $window_room} {
            set first [dict get $window_original $name]
            window_swap $name $first
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set index $window_inserted
            while {[$block findInst eco_window_$index] ne "NULL" || [$block findNet eco_window_${index}_net] ne "NULL"} {
                incr index
            }
            set buffer_name eco_window_$index
            set added [odb::dbInst_create $block [[ord::get_db] findMaster $window_buffer] $buffer_name]
            set added_net [odb::dbNet_create $block ${buffer_name}_net]
            $added_net setSigType CLOCK
            if {$window_after} {
                # After the leaf: the leaf drives the buffer alone, and the
                # buffer drives the leaf's registers on their own net
                set out [[$inst findITerm Y] getNet]
                [$inst findITerm Y] disconnect
                [$inst findITerm Y] connect $added_net
                [$added findITerm A] connect $added_net
                [$added findITerm Y] connect $out
                set estimated [list $out $added_net]
            } else {
                set feed [[$inst findITerm A] getNet]
                [$added findITerm A] connect $feed
                [$added findITerm Y] connect $added_net
                [$inst findITerm A] disconnect
                [$inst findITerm A] connect $added_net
                set estimated [list $feed $added_net]
            }
            $added setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $added setPlacementStatus PLACED
            eco_estimate_nets {*}$estimated
            lappend ::sgr_split_nets {*}$estimated
            dict set window_behind $name [$added getName]
            incr window_inserted
            set inserted 1
            set added_master $window_buffer
            foreach size {BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
                lassign [window_leaf $pins] -> -> added_slew added_shift
                # After the leaf, the buffer drives the registers, and takes
                # a stronger size for their slew too
                if {$added_shift <= $allowed && (!$window_after || $added_slew <= $window_slew)} {
                    break
                }
                regexp {^BUF[^_]+(_.*)$} $window_buffer -> suffix
                set added_master $size$suffix
                window_swap [$added getName] $added_master
            }
            if {[lindex [window_leaf $pins] 3] > $allowed} {
                incr window_over
            }
            lassign [window_resize $name $pins $leaf_floor $latest $allowed] best best_low
            set how "behind $added_master [$added getName], $first to $best"
        }
        if {$best ne $master || $inserted} {
            incr changed
        }
        if {$best_low < $leaf_floor} {
            incr short
        }
        puts [format "Clock window: round %d, %s, %d registers from %.1f ps, %s, now from %.1f ps" \
            $round $name [llength $pins] $low $how $best_low]
    }
    # Count again after the round, since a later leaf's change moves an
    # earlier one's siblings
    set short 0
    dict for {name pins} $window_leaves {
        if {[lindex [window_leaf $pins] 0] < [dict get $leaf_floors $name]} {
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
puts [format "Clock window: %d leaves resized, %d behind a buffer of their own, %d held for their launch slack, %d delayed past it, %d still early; registers from %.1f to %.1f ps, spread %.1f ps" \
    $window_resized $window_inserted $window_held $window_over $short $earliest $latest [expr {$latest - $earliest}]]
