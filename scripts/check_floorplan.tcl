# Floorplan, scan and layout check

# Targets of each level
set targets {
    sgr_lane {
        utilization 58.0
        utilization_placed 51.5
        utilization_tolerance 4.0
        outline {50.596 84.501}
        outline_area 4300.0
        aspect 1.7
        aspect_tolerance 0.05
        chains {rx_clk rx_clk core_clk}
        slvt_share 32.0
        max_layer M6
        supply_pin_layer M6
        supply_top_layer M6
        supply_only_layers {}
        grid_layers {M1 M2 M5 M6}
    }
    sgr_top {
        outline {270.0 296.0}
        outline_area 79920.0
        chains {core_clk core_clk core_clk core_clk ring_clk}
        slvt_share 32.0
        max_layer M7
        supply_pin_layer M9
        supply_top_layer M9
        supply_only_layers {M8 M9}
        grid_layers {M1 M2 M5 M6 M7 M8 M9}
        lane_channel 12.0
        band_rows 4
        band_pin_reach 2.0
        buffered_ports {core_rst_n ring_rst_n host_tready rsd_tready}
        buffered_port_reach 10.0
        reserved_share 0.333
        reserved_tolerance 0.03
    }
}

set failures 0
set items 0
proc report {item passed detail} {
    global failures items
    incr items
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

# Find the instance output that drives a net, past buffers and hold buffers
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
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Sort a master into logic cell, tap, fill or macro
# ASAP7 gives its decaps the fill class (CORE SPACER), so decap counts as fill.
proc cell_kind {master} {
    set name [$master getName]
    if {![$master isCore]} {
        return macro
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        return tap
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    return cell
}

# Count the cells of a block by kind and threshold voltage, and the area that
# utilization counts (cells, taps and macros, without fill and decap)
proc count_cells {block} {
    set micron [$block getDbUnitsPerMicron]
    set counts [dict create cell 0 tap 0 fill 0 macro 0 LVT 0 SLVT 0 RVT 0 unknown 0 area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        dict incr counts $kind
        if {$kind ne "fill"} {
            dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        }
        if {$kind ne "cell"} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            {_ASAP7_75t_L$} { dict incr counts LVT }
            {_ASAP7_75t_R$} { dict incr counts RVT }
            default { dict incr counts unknown }
        }
    }
    return $counts
}

# Read the technology and standard cells, then any further LEF, into a database
proc read_kit_lefs {db} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
    if {[info exists ::env(CHECK_LEFS)]} {
        lappend lefs {*}$::env(CHECK_LEFS)
    }
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
}

# Open a level's database, ODB or DEF, in a database of its own
proc open_block {path} {
    set db [odb::dbDatabase_create]
    if {[file extension $path] eq ".def"} {
        read_kit_lefs $db
        odb::read_def [$db getTech] $path
    } else {
        odb::read_db $db $path
    }
    return [[$db getChip] getBlock]
}

# Give the boxes of a via placed at x y on one layer
# Only the via's own box on that layer counts: at M7, its M6 enclosure reaches
# further sideways and would mark a free neighbouring track as used.
set via_boxes {}
proc via_layer_boxes {via x y layer} {
    global via_boxes
    set key "[$via getName] [$layer getName]"
    if {![dict exists $via_boxes $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_boxes $key $boxes
    }
    return [lmap box [dict get $via_boxes $key] {
        lassign $box left bottom right top
        list [expr {$left + $x}] [expr {$bottom + $y}] [expr {$right + $x}] [expr {$top + $y}]
    }]
}

# Give the via of a special wire's via box
proc via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

# Load the design
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for '$level'"
    exit 1
}
set target [dict get $targets $level]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {placed routed}} {
    puts "FAIL stage: CHECK_STAGE is '$stage', not placed or routed"
    exit 1
}
set database $::env(CHECK_DB)
puts "Checking the $stage $level in $database"
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
if {[file extension $database] eq ".def"} {
    read_kit_lefs [ord::get_db]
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
set die_width [expr {([$die xMax] - [$die xMin]) / double($micron)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($micron)}]
set counts [count_cells $block]

# Check utilization over the core
if {[dict exists $target utilization]} {
    set utilization [expr {100.0 * [dict get $counts area] / ($core_width * $core_height)}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target utilization_tolerance]

    # Hold a placed lane to the share that reaches 58% once routed
    # The clock tree and hold repair add about 6.5 points (run lane_route_02:
    # 49.5% placed, 56.0% routed).
    if {$stage eq "placed" && [dict exists $target utilization_placed]} {
        set goal [dict get $target utilization_placed]
    }
    report utilization [expr {abs($utilization - $goal) <= $tolerance}] \
        [format "%.1f%% of a %.1f x %.1f um core (%d cells and %d taps, %d fill and decap left out), target %.0f%% +/- %.0f points" \
            $utilization $core_width $core_height [dict get $counts cell] [dict get $counts tap] [dict get $counts fill] $goal $tolerance]
}

# Check the outline: a rectangle of the fixed width and height, to a
# database unit, within its area limit and, where the level has one, of the
# planned aspect
lassign [dict get $target outline] outline_width outline_height
set rectangle [[$block getDieAreaPolygon] isRect]
set die_area [expr {$die_width * $die_height}]
set outline_problems {}
if {!$rectangle} {
    lappend outline_problems "not a rectangle"
}
if {abs(([$die xMax] - [$die xMin]) - round($outline_width * $micron)) > 1} {
    lappend outline_problems [format "width %.3f um" $die_width]
}
if {abs(([$die yMax] - [$die yMin]) - round($outline_height * $micron)) > 1} {
    lappend outline_problems [format "height %.3f um" $die_height]
}
if {$die_area > [dict get $target outline_area]} {
    lappend outline_problems [format "area %.1f um2" $die_area]
}
set outline_detail [format "die %.3f x %.3f um, %.1f um2, target %.3f x %.3f um to a database unit and %.0f um2 at most" \
    $die_width $die_height $die_area $outline_width $outline_height [dict get $target outline_area]]
if {[dict exists $target aspect]} {
    set aspect [expr {$die_height / $die_width}]
    if {$die_height <= $die_width || abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
        lappend outline_problems [format "height over width %.3f" $aspect]
    }
    append outline_detail [format ", height over width %.3f (core %.3f), target %.2f +/- %.2f" \
        $aspect [expr {$core_height / $core_width}] [dict get $target aspect] [dict get $target aspect_tolerance]]
}
report outline [expr {[llength $outline_problems] == 0}] \
    "$outline_detail[expr {[llength $outline_problems] ? ", off in [join $outline_problems {, }]" : ""}]"

# Check the SLVT share of the level's own cells
set slvt_limit [dict get $target slvt_share]
set own_cells [dict get $counts cell]
set slvt_share [expr {$own_cells ? 100.0 * [dict get $counts SLVT] / $own_cells : 0.0}]
report slvt_share [expr {$own_cells > 0 && [dict get $counts unknown] == 0 && $slvt_share <= $slvt_limit}] \
    [format "LVT %d, SLVT %d, RVT %d, unknown %d of %d cells (fill, decap and taps left out), SLVT %.1f%%, limit %.0f%%" \
        [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] [dict get $counts unknown] $own_cells $slvt_share $slvt_limit]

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
# A port that no rule names has no side, so a new port fails until it is given one.
proc expected_edge {level name} {
    if {$level eq "sgr_lane"} {
        switch -glob -- $name {
            rx_* { return south }
            core_* - lane_* - scan_* { return north }
            default { return "no side" }
        }
    }
    switch -glob -- $name {
        host_* { return north }
        ord_* - rsd_* { return east }
        rx_* { return south }
        ring_* - core_clk - core_rst_n - scan_* { return west }
        default { return "no side" }
    }
}
set lanes {}
set lane_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgr_lane"} {
        lappend lanes $inst
        if {[regexp {([0-9]+)$} [$inst getName] -> lane]} {
            dict set lane_spans $lane [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected [expected_edge $level $name]
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge, expected $expected"
    } elseif {$level eq "sgr_top" && [regexp {^rx_[a-z_]+?([0-9])} $name -> lane]} {
        if {![dict exists $lane_spans $lane]} {
            lappend misplaced "$name has no lane $lane"
            continue
        }
        lassign [dict get $lane_spans $lane] left right
        set box [$bterm getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right} {
            lappend misplaced "$name not below lane $lane"
        }
    }
}
report pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their edges[expr {[llength $misplaced] ? ", first misplaced: [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Check scan chains: count, clock domain, connection and coverage
set expected_chains [dict get $target chains]
set record_path [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
report chain_settings [expr {[dict exists $settings SCAN_CHAINS] && [dict get $settings SCAN_CHAINS] eq $expected_chains}] \
    "SCAN_CHAINS is '[expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : ""}]', target '$expected_chains'"
if {$record_path eq "" || ![file exists $record_path]} {
    report chains 0 "no chain record at '$record_path'"
} else {
    set chains {}
    set unread {}
    set file [open $record_path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
            set current $index
            dict set chains $index [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length cells {}]
        } elseif {[regexp {^cell (.+)$} $line -> name] && [info exists current]} {
            dict with chains $current { lappend cells $name }
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            lappend unread $line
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
    if {[llength $unread]} {
        lappend problems "[llength $unread] lines of the chain record not read, first '[lindex $unread 0]'"
    }
    report chains [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? "[lrange $problems 0 4]" : "[dict size $chained] flops in [dict size $chains] chains, each in one clock domain and connected"}]
}

# Give the gap between two boxes that face each other, and the box between them
proc facing_gap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    set left [expr {max($a_left, $b_left)}]
    set right [expr {min($a_right, $b_right)}]
    set bottom [expr {max($a_bottom, $b_bottom)}]
    set top [expr {min($a_top, $b_top)}]
    if {$right > $left && $b_bottom >= $a_top} {
        return [list [expr {$b_bottom - $a_top}] [list $left $a_top $right $b_bottom]]
    }
    if {$right > $left && $a_bottom >= $b_top} {
        return [list [expr {$a_bottom - $b_top}] [list $left $b_top $right $a_bottom]]
    }
    if {$top > $bottom && $b_left >= $a_right} {
        return [list [expr {$b_left - $a_right}] [list $a_right $bottom $b_left $top]]
    }
    if {$top > $bottom && $a_left >= $b_right} {
        return [list [expr {$a_left - $b_right}] [list $b_right $bottom $a_left $top]]
    }
    return {}
}

# Tell whether two boxes overlap
proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

# Give the outline of an instance as a list
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give the centre of a box
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Merge spans that touch or overlap
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {[llength $merged] && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
        } else {
            lappend merged [list $left $right]
        }
    }
    return $merged
}

# Tell whether spans cover left to right without a gap
proc covers {spans left right} {
    foreach span [merge_spans $spans] {
        if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
            return 1
        }
    }
    return 0
}

# Give the buffer that a port drives alone, or why there is none
proc port_buffer {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        return [list "" "drives [llength $iterms] pins"]
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [[$iterm getMTerm] getName] ne "A"} {
        return [list "" "drives [[$iterm getMTerm] getName] of [$inst getName] ($master), no buffer"]
    }
    return [list $inst ""]
}

# Check the top's macros: lane row, channels, facing SRAM pairs, grid and halos
if {$level eq "sgr_top"} {
    set srams {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend srams $inst
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    # Find the port band: its rows at the bottom of the core, and the first
    # row boundary above the band and the macro row halo, where the lanes sit
    set problems {}
    set rows [$block getRows]
    set row_height [expr {[llength $rows] ? [[[lindex $rows 0] getSite] getHeight] : 0}]
    set band_rows [dict get $target band_rows]
    set band_bottom [$core yMin]
    set band_top [expr {$band_bottom + $band_rows * $row_height}]
    set lane_y ""
    if {$row_height == 0} {
        lappend problems "no rows"
    } elseif {![dict exists $settings MACRO_ROWS_HALO_Y]} {
        lappend problems "no MACRO_ROWS_HALO_Y in the settings"
    } else {
        set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
        set rows_up [expr {($band_top + $halo_y - $band_bottom + $row_height - 1) / $row_height}]
        set lane_y [expr {$band_bottom + $rows_up * $row_height}]
    }

    # Check the lane row: four lanes side by side on that row boundary, in
    # index order from west to east, none overlapping, with narrow channels
    set by_index {}
    foreach inst $lanes {
        if {[regexp {([0-9]+)$} [$inst getName] -> index]} {
            dict set by_index $index $inst
        } else {
            lappend problems "[$inst getName] has no index"
        }
    }
    if {[lsort -integer [dict keys $by_index]] ne {0 1 2 3} || [llength $lanes] != 4} {
        lappend problems "lanes '[lsort -dictionary [lmap inst $lanes {$inst getName}]]', expected indices 0 to 3"
    }
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set order [lmap inst $ordered {expr {[regexp {([0-9]+)$} [$inst getName] -> index] ? $index : "?"}}]
    if {$order ne [lsort -integer $order]} {
        lappend problems "lanes from west to east: $order"
    }
    if {$lane_y ne ""} {
        foreach inst $ordered {
            if {[[$inst getBBox] yMin] != $lane_y} {
                lappend problems [format "%s at y %.3f um, not %.3f um" [$inst getName] \
                    [expr {[[$inst getBBox] yMin] / double($micron)}] [expr {$lane_y / double($micron)}]]
            }
        }
    }
    foreach a $lanes {
        foreach b $lanes {
            if {[string compare [$a getName] [$b getName]] < 0 && [overlaps [box_of $a] [box_of $b]]} {
                lappend problems "[$a getName] overlaps [$b getName]"
            }
        }
    }
    set limit [dict get $target lane_channel]
    set gaps {}
    foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
        set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($micron)}]
        lappend gaps $gap
        if {$gap > $limit} {
            lappend problems [format "%.2f um between %s and %s" $gap [$west getName] [$east getName]]
        }
    }
    set gaps [lsort -real $gaps]
    report lane_row [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : [format \
            "%d lanes at y %.3f um, the first row boundary %.1f um above the %d-row port band, lane 0 to 3 from west to east, none overlapping, channels %.2f to %.2f um, limit %.0f um" \
            [llength $lanes] [expr {$lane_y / double($micron)}] [dict get $settings MACRO_ROWS_HALO_Y] $band_rows \
            [lindex $gaps 0] [lindex $gaps end] $limit]}]

    # Check the channels on every side of each lane, to the neighbouring lane or
    # to any other macro that faces it with nothing between them
    set channels {}
    foreach lane $lanes {
        foreach other $macros {
            if {$other eq $lane || ([[$other getMaster] getName] eq "sgr_lane" && [string compare [$other getName] [$lane getName]] < 0)} {
                continue
            }
            set facing [facing_gap [box_of $lane] [box_of $other]]
            if {$facing eq ""} {
                continue
            }
            lassign $facing gap between
            set blocked 0
            foreach third $macros {
                if {$third ne $lane && $third ne $other && [overlaps $between [box_of $third]]} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                lappend channels [list [expr {$gap / double($micron)}] [$lane getName] [$other getName]]
            }
        }
    }
    set wide {}
    set widest {0.0 {} {}}
    foreach channel [lsort -real -decreasing -index 0 $channels] {
        lassign $channel width first second
        if {$width > [lindex $widest 0]} {
            set widest $channel
        }
        if {$width > $limit} {
            lappend wide [format "%.2f um between %s and %s" $width $first $second]
        }
    }
    if {[llength $channels] == 0} {
        report lane_channels 0 "no lane faces another macro"
    } elseif {[llength $wide]} {
        report lane_channels 0 "[llength $wide] of [llength $channels] lane channels over $limit um: [join [lrange $wide 0 3] {; }]"
    } else {
        report lane_channels 1 [format "%d lane channels, widest %.2f um between %s and %s, limit %.0f um" [llength $channels] {*}$widest $limit]
    }

    # Check the port buffers: every rx data and reset port drives one buffer in
    # the band under the lane pin that it feeds, and each other switching
    # input one buffer beside its pin (centre to centre, along x plus y)
    set rx_ports 0
    set rx_problems {}
    set rx_worst 0.0
    set pin_reach [dict get $target band_pin_reach]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(rx_data|rx_rst_n)([0-9]+)(.*)$} $name -> bus lane bit]} {
            continue
        }
        incr rx_ports
        lassign [port_buffer $bterm] buffer problem
        if {$buffer eq ""} {
            lappend rx_problems "$name $problem"
            continue
        }
        set lane_pin $bus$bit
        set output [[$buffer findITerm Y] getNet]
        set sinks {}
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    lappend sinks $iterm
                }
            }
        }
        if {![dict exists $by_index $lane] || [llength $sinks] != 1 || [llength [$output getBTerms]]
            || [[lindex $sinks 0] getInst] ne [dict get $by_index $lane] || [[[lindex $sinks 0] getMTerm] getName] ne $lane_pin} {
            lappend rx_problems "$name: [$buffer getName] drives [llength $sinks] pins, not $lane_pin of lane $lane alone"
            continue
        }
        set box [$buffer getBBox]
        set offset [expr {abs([lindex [centre $box] 0] - [lindex [centre [[lindex $sinks 0] getBBox]] 0]) / double($micron)}]
        set rx_worst [expr {max($rx_worst, $offset)}]
        if {[$box yMin] < $band_bottom || [$box yMax] > [[[dict get $by_index $lane] getBBox] yMin]} {
            lappend rx_problems [format "%s: %s at y %.3f um, outside the band" $name [$buffer getName] [expr {[$box yMin] / double($micron)}]]
        } elseif {$offset > $pin_reach} {
            lappend rx_problems [format "%s: %s %.2f um in x from %s" $name [$buffer getName] $offset $lane_pin]
        }
    }
    set others [dict get $target buffered_ports]
    set other_problems {}
    set other_worst 0.0
    set port_reach [dict get $target buffered_port_reach]
    foreach name $others {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend other_problems "no port $name"
            continue
        }
        lassign [port_buffer $bterm] buffer problem
        if {$buffer eq ""} {
            lappend other_problems "$name $problem"
            continue
        }
        lassign [centre [$bterm getBBox]] pin_x pin_y
        lassign [centre [$buffer getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
        set other_worst [expr {max($other_worst, $distance)}]
        if {$distance > $port_reach} {
            lappend other_problems [format "%s: %s %.2f um from the pin" $name [$buffer getName] $distance]
        }
    }
    set port_problems [concat $rx_problems $other_problems]
    report port_buffers [expr {$rx_ports > 0 && [llength $port_problems] == 0}] \
        [format "%d of %d rx data and reset ports buffered in the band under their lane pins, worst %.2f um in x, limit %.1f um; %d of %d other inputs buffered beside their pins, worst %.2f um, limit %.0f um%s" \
            [expr {$rx_ports - [llength $rx_problems]}] $rx_ports $rx_worst $pin_reach \
            [expr {[llength $others] - [llength $other_problems]}] [llength $others] $other_worst $port_reach \
            [expr {[llength $port_problems] ? "; [llength $port_problems] ports fail, first: [join [lrange $port_problems 0 3] {; }]" : ""}]]

    # Find the band's rows under each lane
    set band_spans {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] >= $band_bottom && [$box yMin] < $band_top} {
            dict lappend band_spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set band_missing {}
    if {[dict size $by_index] == 0} {
        lappend band_missing "no lanes"
    }
    foreach index [lsort -integer [dict keys $by_index]] {
        set lane_box [[dict get $by_index $index] getBBox]
        set covered 0
        dict for {y spans} $band_spans {
            incr covered [covers $spans [$lane_box xMin] [$lane_box xMax]]
        }
        if {$covered < $band_rows || [$lane_box yMin] < $band_top} {
            lappend band_missing "[[dict get $by_index $index] getName] has $covered of $band_rows band rows under it"
        }
    }
    set band_detail [format "band y %.3f to %.3f um" [expr {$band_bottom / double($micron)}] [expr {$band_top / double($micron)}]]

    # Check that no supply shape on M5 lies under a lane below its bottom edge,
    # where the lane's rx pins take the M5 tracks. The lane pitch is no
    # multiple of the M5 strap pitch, so a strap lands on different tracks
    # under each lane.
    set m5 [[ord::get_db_tech] findLayer M5]
    set regions {}
    set region_top [$die yMin]
    foreach index [lsort -integer [dict keys $by_index]] {
        set lane_box [[dict get $by_index $index] getBBox]
        lappend regions [list [$lane_box xMin] [$die yMin] [$lane_box xMax] [$lane_box yMin] [[dict get $by_index $index] getName]]
        set region_top [expr {max($region_top, [$lane_box yMin])}]
    }
    set m5_shapes 0
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] >= $region_top} {
                    continue
                }
                if {[$box isVia]} {
                    set via [via_of $box]
                    if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
                        continue
                    }
                    set shapes [via_layer_boxes $via {*}[$box getViaXY] $m5]
                } elseif {[$box getTechLayer] eq $m5} {
                    set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                } else {
                    continue
                }
                foreach shape $shapes {
                    incr m5_shapes
                    foreach region $regions {
                        if {[overlaps $shape [lrange $region 0 3]]} {
                            lappend crossing [format "%s at x %.3f um under %s" [$net getName] \
                                [expr {([lindex $shape 0] + [lindex $shape 2]) / 2.0 / $micron}] [lindex $region 4]]
                            break
                        }
                    }
                }
            }
        }
    }
    set straps_detail [format "%d M5 supply shapes reach below the lanes, %d of them under a lane" $m5_shapes [llength $crossing]]
    if {[llength $crossing]} {
        append straps_detail ", first: [join [lrange $crossing 0 3] {; }]"
    }
    if {[llength $band_missing]} {
        append straps_detail ", no band: [join $band_missing {; }]"
    }
    report band_straps [expr {[llength $band_missing] == 0 && [llength $crossing] == 0}] "$band_detail, $straps_detail"

    # Check that the band's rails reach the grid: each M2 rail segment through
    # at least one via stack to an M5 strap of its net, each M1 rail segment
    # through a via to M2
    set rails {}
    set stacks {}
    set m5_straps {}
    set m1_vias {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set net_name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] > $band_top + $row_height || [$box yMax] < $band_bottom - $row_height} {
                    continue
                }
                if {[$box isVia]} {
                    set bottom [[[via_of $box] getBottomLayer] getName]
                    if {$bottom eq "M1"} {
                        dict lappend m1_vias $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    } elseif {$bottom in {M2 M3 M4}} {
                        dict lappend stacks "$net_name [$box getViaXY]" $bottom
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
                    dict lappend m5_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer in {M1 M2} && [$box getWireShapeType] eq "FOLLOWPIN" && $y >= $band_bottom && $y <= $band_top} {
                    dict lappend rails "$net_name $layer [$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    # Keep the stacks that land on an M5 strap of their net
    set grid_stacks {}
    dict for {key bottoms} $stacks {
        lassign $key net_name x y
        if {[llength [lsort -unique $bottoms]] != 3 || ![dict exists $m5_straps $net_name]} {
            continue
        }
        foreach strap [dict get $m5_straps $net_name] {
            lassign $strap left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                dict lappend grid_stacks $net_name [list $x $y]
                break
            }
        }
    }

    # Count the connections of each rail segment
    set supply_problems $band_missing
    set lines {}
    set segments {M1 0 M2 0}
    set fewest ""
    set most 0
    dict for {key spans} $rails {
        lassign $key net_name layer bottom top
        dict set lines "$layer [expr {($bottom + $top) / 2}]" 1
        foreach span [merge_spans $spans] {
            lassign $span left right
            dict incr segments $layer
            set count 0
            if {$layer eq "M2" && [dict exists $grid_stacks $net_name]} {
                foreach point [dict get $grid_stacks $net_name] {
                    lassign $point x y
                    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                        incr count
                    }
                }
            } elseif {$layer eq "M1" && [dict exists $m1_vias $net_name]} {
                foreach via [dict get $m1_vias $net_name] {
                    if {[overlaps $via [list $left $bottom $right $top]]} {
                        incr count
                    }
                }
            }
            if {$layer eq "M2"} {
                set fewest [expr {$fewest eq "" ? $count : min($fewest, $count)}]
                set most [expr {max($most, $count)}]
            }
            if {$count == 0} {
                lappend supply_problems [format "%s %s rail at y %.3f um from x %.3f to %.3f um has no via %s" $net_name $layer \
                    [expr {($bottom + $top) / 2.0 / $micron}] [expr {$left / double($micron)}] [expr {$right / double($micron)}] \
                    [expr {$layer eq "M2" ? "stack to an M5 strap" : "to M2"}]]
            }
        }
    }
    foreach layer {M1 M2} {
        for {set index 0} {$index <= $band_rows} {incr index} {
            set y [expr {$band_bottom + $index * $row_height}]
            if {![dict exists $lines "$layer $y"]} {
                lappend supply_problems [format "no %s rail at y %.3f um" $layer [expr {$y / double($micron)}]]
            }
        }
    }
    report band_supply [expr {[llength $supply_problems] == 0}] \
        [format "%s, %d M2 rail segments with %s to %d via stacks to M5 each, %d M1 rail segments%s" $band_detail \
            [dict get $segments M2] [expr {$fewest eq "" ? 0 : $fewest}] $most [dict get $segments M1] \
            [expr {[llength $supply_problems] ? "; [llength $supply_problems] faults, first: [join [lrange $supply_problems 0 3] {; }]" : ", each with a via to M2"}]]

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
    set reserved_boxes {}
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        lappend reserved_boxes [list [$box xMin] [$box xMax]]
        if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            incr reserved [expr {[$box xMax] - [$box xMin]}]
            lappend stripes [list [$box xMin] [$box xMax]]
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

    # Check that the lane database is the one that the top places
    set lane_database [expr {[info exists ::env(CHECK_LANE_DB)] ? $::env(CHECK_LANE_DB) : ""}]
    if {$lane_database eq "" || ![file exists $lane_database]} {
        report lane_database 0 "no lane database at '$lane_database'"
        report slvt_share_design 0 "the lane's cells are not read"
    } else {
        puts "Reading the lane's cells from $lane_database"
        set lane_block [open_block $lane_database]
        set lane_micron [$lane_block getDbUnitsPerMicron]
        set lane_die [$lane_block getDieArea]
        set lane_size [format "%.3f x %.3f um with %d pins" [expr {([$lane_die xMax] - [$lane_die xMin]) / double($lane_micron)}] \
            [expr {([$lane_die yMax] - [$lane_die yMin]) / double($lane_micron)}] [llength [$lane_block getBTerms]]]
        set placed_size "no lane"
        if {[llength $lanes]} {
            set master [[lindex $lanes 0] getMaster]
            set placed_size [format "%.3f x %.3f um with %d pins" [expr {[$master getWidth] / double($micron)}] \
                [expr {[$master getHeight] / double($micron)}] [llength [$master getMTerms]]]
        }
        report lane_database [expr {$lane_size eq $placed_size}] "lane database $lane_size, the top's sgr_lane $placed_size"

        # Check the SLVT share of the whole design, counting each lane instance
        set lane_counts [count_cells $lane_block]
        set copies [llength $lanes]
        set design_cells [expr {$own_cells + $copies * [dict get $lane_counts cell]}]
        set design {}
        foreach vt {LVT SLVT RVT unknown} {
            dict set design $vt [expr {[dict get $counts $vt] + $copies * [dict get $lane_counts $vt]}]
        }
        set design_share [expr {$design_cells ? 100.0 * [dict get $design SLVT] / $design_cells : 0.0}]
        report slvt_share_design [expr {$copies > 0 && $design_cells > 0 && [dict get $design unknown] == 0 && $design_share <= $slvt_limit}] \
            [format "top %d + %d x lane %d = %d cells, LVT %d, SLVT %d, RVT %d, unknown %d, SLVT %.1f%%, limit %.0f%%" \
                $own_cells $copies [dict get $lane_counts cell] $design_cells [dict get $design LVT] [dict get $design SLVT] \
                [dict get $design RVT] [dict get $design unknown] $design_share $slvt_limit]
    }
}

# Check routing layers in the settings and on the pins and grid
set tech [ord::get_db_tech]
set max_layer [dict get $target max_layer]
report routing_layers [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer}] \
    "MAX_ROUTING_LAYER is '[expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]', target $max_layer"
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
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
set supply_wire_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict set supply_wire_layers [[$wire getTechLayer] getRoutingLevel] [[$wire getTechLayer] getName]
            if {[$wire getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                lappend grid_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
report grid_layers [expr {$grid_layers eq [lsort [dict get $target grid_layers]]}] "grid on '$grid_layers', target '[lsort [dict get $target grid_layers]]'"

# Check supply wires: none above the level's supply layer, and present on
# each layer that carries supply only
set supply_names [lmap level_number [lsort -integer [dict keys $supply_wire_layers]] {dict get $supply_wire_layers $level_number}]
set supply_top [dict get $target supply_top_layer]
set supply_top_level [[$tech findLayer $supply_top] getRoutingLevel]
set problems {}
foreach {level_number name} $supply_wire_layers {
    if {$level_number > $supply_top_level} {
        lappend problems "supply wire on $name"
    }
}
foreach name [dict get $target supply_only_layers] {
    if {$name ni $supply_names} {
        lappend problems "no supply wire on $name"
    }
}
report supply_layers [expr {[llength $supply_names] > 0 && [llength $problems] == 0}] \
    "supply wires on '$supply_names', highest allowed $supply_top[expr {[llength [dict get $target supply_only_layers]] ? ", supply only on '[dict get $target supply_only_layers]'" : ""}][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# Check the routed wires
if {$stage eq "placed"} {
    puts "Routed wires not checked: the database is placed"
} else {
    puts "Reading the routed wires of [llength [$block getNets]] nets"
    set m7 [$tech findLayer M7]

    # Read every signal and clock shape: its layer, and its extent on M7
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set m7_shapes {}
    set signal_layers {}
    set above 0
    set above_nets {}
    set shapes 0
    set nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set net_shapes 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    incr net_shapes
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set layer [$via getTopLayer]
                        set bottom_layer [$via getBottomLayer]
                        dict set signal_layers [$bottom_layer getRoutingLevel] [$bottom_layer getName]
                        if {$layer eq $m7 || $bottom_layer eq $m7} {
                            lassign [$shape getViaXY] x y
                            lappend m7_shapes {*}[via_layer_boxes $via $x $y $m7]
                        }
                    } else {
                        set layer [$shape getTechLayer]
                        if {$layer eq $m7} {
                            lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        }
                    }
                    set routing_level [$layer getRoutingLevel]
                    dict set signal_layers $routing_level [$layer getName]
                    if {$routing_level > $max_level} {
                        incr above
                        dict set above_nets [$net getName] 1
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr net_shapes
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {$layer eq $m7 || ([$box isVia] && [$via getBottomLayer] eq $m7)} {
                    lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict set signal_layers [$layer getRoutingLevel] [$layer getName]
                if {[$layer getRoutingLevel] > $max_level} {
                    incr above
                    dict set above_nets [$net getName] 1
                }
            }
        }
        incr shapes $net_shapes
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr nets
            if {$net_shapes == 0} {
                lappend unrouted [$net getName]
            }
        }
    }

    # Check that the database carries wires on every net with two or more pins
    report wires [expr {$shapes > 0 && [llength $unrouted] == 0}] \
        "[expr {$nets - [llength $unrouted]}] of $nets signal and clock nets with two or more pins routed, $shapes shapes[expr {[llength $unrouted] ? ", first unrouted: [lrange $unrouted 0 4]" : ""}]"

    # Check that no signal or clock wire runs above the level's top layer
    set layer_names [lmap level_number [lsort -integer [dict keys $signal_layers]] {dict get $signal_layers $level_number}]
    report signal_layers [expr {$shapes > 0 && $above == 0}] \
        "signal and clock wires on '$layer_names', $above shapes above $max_layer[expr {$above ? " on [dict size $above_nets] nets, first [lrange [dict keys $above_nets] 0 4]" : ""}]"

    # Check the M7 reservation as routed
    if {$level eq "sgr_top"} {
        # Add the supply straps, the pins and any macro geometry on M7
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $m7} {
                        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        # Count a macro with any M7 geometry as covering M7 over its whole outline
        foreach inst $macros {
            set master [$inst getMaster]
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            foreach box $boxes {
                if {[$box getTechLayer] eq $m7} {
                    lappend m7_shapes [box_of $inst]
                    break
                }
            }
        }

        # Find the M7 tracks, and those that lie inside a full-height reserved stripe
        set track_grid [$block findTrackGrid $m7]
        set tracks [expr {$track_grid eq "NULL" ? {} : [lsort -integer -unique [$track_grid getGridX]]}]
        set reserved_tracks {}
        for {set index 0} {$index < [llength $tracks]} {incr index} {
            set x [lindex $tracks $index]
            foreach stripe $stripes {
                lassign $stripe left right
                if {$x > $left && $x < $right} {
                    dict set reserved_tracks $index {}
                    break
                }
            }
        }

        # Mark each track that a shape comes within a wire's half width and its
        # spacing of, since another wire could not run on that track there
        set keepout [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
        set used {}
        foreach shape $m7_shapes {
            lassign $shape left bottom right top
            set index [expr {[lsearch -integer -sorted -bisect $tracks [expr {$left - $keepout}]] + 1}]
            while {$index < [llength $tracks] && [lindex $tracks $index] < $right + $keepout} {
                dict set used $index 1
                if {[dict exists $reserved_tracks $index]} {
                    dict lappend reserved_tracks $index [list $bottom $top]
                }
                incr index
            }
        }

        # Measure the used length of each reserved track over the die height
        set touched 0
        set worst 0.0
        foreach index [dict keys $reserved_tracks] {
            set length 0
            set reach [$die yMin]
            foreach span [lsort -integer -index 0 [dict get $reserved_tracks $index]] {
                lassign $span bottom top
                set bottom [expr {max($bottom, $reach)}]
                set top [expr {min($top, [$die yMax])}]
                if {$top > $bottom} {
                    incr length [expr {$top - $bottom}]
                    set reach $top
                }
            }
            if {$length > 0} {
                incr touched
                set worst [expr {max($worst, 100.0 * $length / ([$die yMax] - [$die yMin]))}]
            }
        }
        set track_count [llength $tracks]
        set reserved_count [dict size $reserved_tracks]
        report m7_reserved_tracks [expr {$shapes > 0 && $reserved_count > 0 && $touched == 0}] \
            [format "%d of %d M7 tracks reserved, %d of them used, largest used share %.1f%% of the track length, %d M7 shapes read" \
                $reserved_count $track_count $touched $worst [llength $m7_shapes]]

        # Check that a third of the tracks stay free over the whole die height
        set free [expr {$track_count - [dict size $used]}]
        report m7_free_tracks [expr {$shapes > 0 && $track_count > 0 && 3 * $free >= $track_count}] \
            [format "%d of %d M7 tracks (%.2f%%) free of the top's wires, straps and pins over the whole die height, target a third" \
                $free $track_count [expr {$track_count ? 100.0 * $free / $track_count : 0.0}]]
    }
}

puts "check_floorplan: $items items, $failures failed"
if {$failures} {
    exit 1
}
exit 0
