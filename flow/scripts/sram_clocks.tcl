# SRAM clock pins

# Follow a clock net up through buffers and inverters, and tell whether it
# reaches the clock port without passing a clock gate
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Tell whether a leaf net clocks flops
proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return 1
        }
    }
    return 0
}

# Collect the leaf buffers of the ungated register tree
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    if {[ungated $net] && [clocks_flops $net]} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    utl::error FLW 910 "No ungated leaf of the register tree found"
}

# Hang each SRAM clock pin on the nearest leaf
# The SRAM then shares its clock with the registers around it, which hold its
# inputs and take its read data, and its pin adds a short wire to that leaf.
foreach {name clock_net} $::sgr_sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set pin_box [$pin getBBox]
    set nearest ""
    set shortest 1e18
    foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $shortest} {
            set nearest $net
            set shortest $distance
        }
    }
    $pin connect $nearest
    puts "SRAM $name clocked from [$nearest getName], [format %.1f [expr {$shortest / double([$block getDbUnitsPerMicron])}]] um from its leaf buffer"
}
