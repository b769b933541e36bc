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

# Hang each SRAM clock pin on a buffer of its own beside the nearest leaf
# buffer, driven from that leaf buffer's input, so that the SRAM is clocked at
# the leaf level of the registers around it, which hold its inputs and take
# its read data. Hung straight on the leaf net, two replay SRAMs took one leaf
# buffer from 40 to 98 ps at SS, and the 16 ingest registers on it 87 ps past
# the mean arrival at FF, beyond what hold repair could mend
# (runs/top_route_02.rst).
set index 0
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
    set leaf [[$nearest getFirstOutput] getInst]
    set buffer_name "sram_clkbuf_$index"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr index
    puts "SRAM $name clocked by $buffer_name beside [$leaf getName] ([[$leaf getMaster] getName]) on [$nearest getName], [format %.1f [expr {$shortest / double([$block getDbUnitsPerMicron])}]] um from its pin"
}
global_connect
