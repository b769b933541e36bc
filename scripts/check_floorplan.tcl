# Floorplan and scan check

# Floorplan targets of each level
set targets {
    sgr_lane {
        utilization 58.0
        utilization_tolerance 4.0
        aspect 1.7
        aspect_tolerance 0.05
        chains {rx_clk rx_clk core_clk}
        max_layer M6
        supply_pin_layer M6
        grid_layers {M1 M2 M5 M6}
    }
    sgr_top {
        chains {core_clk core_clk core_clk core_clk ring_clk}
        max_layer M7
        supply_pin_layer M9
        grid_layers {M1 M2 M5 M6 M7 M8 M9}
        lane_channel 12.0
        reserved_share 0.333
        reserved_tolerance 0.03
    }
}

set failures 0
proc report {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Read the flow settings of the level
proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

# Trace a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Find the instance output that drives a net, past buffers
proc source_cell {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Load the design
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for $level"
    exit 1
}
set target [dict get $targets $level]
set database $::env(CHECK_DB)
puts "Checking $level in $database"
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
if {[file extension $database] eq ".def"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set settings [read_settings $::env(CHECK_CONFIG)]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($micron)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($micron)}]

# Check utilization over the core
if {[dict exists $target utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target utilization_tolerance]
    report utilization [expr {abs($utilization - $goal) <= $tolerance}] \
        [format "%.1f%% of a %.1f x %.1f um core, target %.0f%% +/- %.0f points" $utilization $core_width $core_height $goal $tolerance]
}

# Check the outline's aspect, height over width
if {[dict exists $target aspect]} {
    set aspect [expr {$core_height / $core_width}]
    set goal [dict get $target aspect]
    report aspect [expr {abs($aspect - $goal) <= [dict get $target aspect_tolerance]}] \
        [format "core height over width %.2f, target %.2f" $aspect $goal]
}

# Check that every cell keeps inside the core, clear of the pin margin
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
report keepout [expr {$outside == 0}] "$outside cells outside the core"

# Find the die edge of each signal pin
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Check pin sides
proc expected_edge {level name} {
    if {$level eq "sgr_lane"} {
        return [expr {[string match rx_* $name] ? "south" : "north"}]
    }
    switch -glob -- $name {
        host_* { return north }
        ord_* - rsd_* { return east }
        rx_* { return south }
        default { return west }
    }
}
set lane_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgr_lane" && [regexp {([0-9]+)$} [$inst getName] -> lane]} {
        dict set lane_spans $lane [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set edge [pin_edge $bterm]
    if {$edge ne [expected_edge $level [$bterm getName]]} {
        lappend misplaced "[$bterm getName] on $edge"
    } elseif {$level eq "sgr_top" && [regexp {^rx_[a-z_]+?([0-9])} [$bterm getName] -> lane]} {
        lassign [dict get $lane_spans $lane] left right
        set box [$bterm getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right} {
            lappend misplaced "[$bterm getName] not below lane $lane"
        }
    }
}
report pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their edges[expr {[llength $misplaced] ? ", first misplaced: [lrange $misplaced 0 4]" : ""}]"

# Check scan chains: count, clock domain, connection and coverage
set expected_chains [dict get $target chains]
set record_path [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
report chain_settings [expr {[dict exists $settings SCAN_CHAINS] && [dict get $settings SCAN_CHAINS] eq $expected_chains}] \
    "SCAN_CHAINS is '[expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : ""}]', target '$expected_chains'"
if {$record_path eq "" || ![file exists $record_path]} {
    report chains 0 "no chain record at '$record_path'"
} else {
    set chains {}
    set file [open $record_path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
            set current $index
            dict set chains $index [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length cells {}]
        } elseif {[regexp {^cell (.+)$} $line -> name]} {
            dict with chains $current { lappend cells $name }
        }
    }
    close $file
    set clocks [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index clock}]
    report chain_count [expr {$clocks eq $expected_chains}] "[dict size $chains] chains on '$clocks', target '$expected_chains'"

    set problems {}
    set chained {}
    dict for {index chain} $chains {
        set cells [dict get $chain cells]
        if {[llength $cells] != [dict get $chain length] || [llength $cells] == 0} {
            lappend problems "chain $index lists [llength $cells] cells"
            continue
        }
        set previous ""
        foreach name $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "chain $index: no cell $name"
                break
            }
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                lappend problems "chain $index: $name is no scan flop"
            }
            set domain [source_port [[$inst findITerm CLK] getNet]]
            if {$domain ne [dict get $chain clock]} {
                lappend problems "chain $index: $name is clocked from '$domain'"
            }
            set feed [source_cell [[$inst findITerm SI] getNet]]
            if {$previous eq ""} {
                set port [source_port [[$inst findITerm SI] getNet]]
                if {$port ne [dict get $chain scan_in]} {
                    lappend problems "chain $index starts from '$port'"
                }
            } elseif {$feed ne $previous} {
                lappend problems "chain $index: $name follows '$feed', not $previous"
            }
            dict set chained $name $index
            set previous $name
        }
        set out [$block findBTerm [dict get $chain scan_out]]
        if {$out eq "NULL" || [source_cell [$out getNet]] ne $previous} {
            lappend problems "chain $index does not end on [dict get $chain scan_out]"
        }
    }
    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained} {
        lappend problems "$unchained scan flops in no chain"
    }
    report chains [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? "[lrange $problems 0 4]" : "[dict size $chained] flops in [dict size $chains] chains, each in one clock domain and connected"}]
}

# Check the top's macros: lane row, facing SRAM pairs, grid and halos
if {$level eq "sgr_top"} {
    set lanes {}
    set srams {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sgr_lane"} {
            lappend lanes $inst
        } elseif {$master eq "fakeram_256x128"} {
            lappend srams $inst
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    report outline [expr {[$die xMax] - [$die xMin] <= 270 * $micron && [$die yMax] - [$die yMin] <= 290 * $micron}] \
        [format "die %.1f x %.1f um, plan 270 x 290 um at most" [expr {([$die xMax] - [$die xMin]) / double($micron)}] [expr {([$die yMax] - [$die yMin]) / double($micron)}]]

    # Lanes side by side on the south edge, lane 0 at the west
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set names [lmap inst $ordered {$inst getName}]
    set problems {}
    if {$names ne [lsort -dictionary $names] || [llength $lanes] != 4} {
        lappend problems "lanes from west to east: $names"
    }
    set widest 0.0
    set previous ""
    foreach inst $ordered {
        set box [$inst getBBox]
        if {[$box yMin] - [$core yMin] > 2 * $micron} {
            lappend problems "[$inst getName] is [expr {([$box yMin] - [$core yMin]) / double($micron)}] um above the core's south edge"
        }
        if {$previous ne ""} {
            set widest [expr {max($widest, ([$box xMin] - [[$previous getBBox] xMax]) / double($micron))}]
        }
        set previous $inst
    }
    if {$widest > [dict get $target lane_channel]} {
        lappend problems "channel of $widest um"
    }
    report lane_row [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? $problems : [format "%d lanes on the south edge, lane 0 west, channels up to %.1f um" [llength $lanes] $widest]}]

    # SRAMs in facing pairs: pins on the west edge at R0 and the east edge at MY
    set problems {}
    foreach inst $srams {
        set box [$inst getBBox]
        switch -- [$inst getOrient] {
            R0 { set pin_x [$box xMin]; set facing MY }
            MY { set pin_x [$box xMax]; set facing R0 }
            default { lappend problems "[$inst getName] at [$inst getOrient]"; continue }
        }
        set partner ""
        foreach other $srams {
            set other_box [$other getBBox]
            set other_x [expr {$facing eq "R0" ? [$other_box xMin] : [$other_box xMax]}]
            set gap [expr {abs($other_x - $pin_x) / double($micron)}]
            if {[$other getOrient] eq $facing && [$other_box yMin] == [$box yMin] && $gap >= 8.0 && $gap <= 16.0
                && (($facing eq "R0" && $other_x > $pin_x) || ($facing eq "MY" && $other_x < $pin_x))} {
                set partner [$other getName]
            }
        }
        if {$partner eq ""} {
            lappend problems "[$inst getName] faces no SRAM across a channel"
        }
    }
    report sram_pairs [expr {[llength $srams] == 12 && [llength $problems] == 0}] \
        [expr {[llength $problems] ? [lrange $problems 0 3] : "[llength $srams] SRAMs in facing pairs, pins toward their channels"}]

    # Macros on the manufacturing grid
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set off_grid {}
    foreach inst $macros {
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend off_grid [$inst getName]
        }
    }
    report macro_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] of [llength $macros] macros off the manufacturing grid"

    # Halos: no standard cell within the row halo of a macro
    set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron) - 1}]
    set zones {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        set cell [$inst getBBox]
        set cell_left [$cell xMin]
        set cell_bottom [$cell yMin]
        set cell_right [$cell xMax]
        set cell_top [$cell yMax]
        foreach zone $zones {
            lassign $zone left bottom right top_edge
            if {$cell_right > $left && $cell_left < $right && $cell_top > $bottom && $cell_bottom < $top_edge} {
                incr intruders
                break
            }
        }
    }
    report halos [expr {$intruders == 0}] "$intruders cells inside the [dict get $settings MACRO_ROWS_HALO_X] um macro halos"

    # M7 reservation: a third of the tracks under north-south obstructions
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            incr reserved [expr {[$box xMax] - [$box xMin]}]
        }
    }
    set reserved_boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend reserved_boxes [list [$box xMin] [$box xMax]]
        }
    }
    set crossing 0
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                    continue
                }
                incr straps
                foreach stripe $reserved_boxes {
                    lassign $stripe left right
                    if {[$wire xMax] > $left && [$wire xMin] < $right} {
                        incr crossing
                        break
                    }
                }
            }
        }
    }
    report m7_straps [expr {$straps > 0 && $crossing == 0}] "$straps M7 power straps, $crossing of them inside a reserved stripe"
    set share [expr {$reserved / double([$die xMax] - [$die xMin])}]
    report m7_reservation [expr {abs($share - [dict get $target reserved_share]) <= [dict get $target reserved_tolerance]}] \
        [format "%.1f%% of the M7 width reserved, target %.1f%%" [expr {100 * $share}] [expr {100 * [dict get $target reserved_share]}]]
}

# Check routing layers in the settings and on the pins and grid
set max_layer [dict get $target max_layer]
report routing_layers [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer}] \
    "MAX_ROUTING_LAYER is '[expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]', target $max_layer"
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $max_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_target [dict get $target supply_pin_layer]
report supply_pins [expr {$supply_layers eq [list $supply_target]}] "supply pins on '$supply_layers', target $supply_target"
report signal_pins [expr {[llength $high] == 0}] "[llength $high] signal pins above $max_layer"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                lappend grid_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
report grid_layers [expr {$grid_layers eq [lsort [dict get $target grid_layers]]}] "grid on '$grid_layers', target '[lsort [dict get $target grid_layers]]'"

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
exit 0
