# Port buffers under the lanes

# Put each rx port's buffer in the band under the lane pin that it feeds
# Neighbouring pins take turns over the band's rows, so that the legalizer
# moves each buffer by little. The lane pin and the port pin share an M5
# track, and the buffer sits between them.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [expr {round(0.054 * $micron)}]
set row_height [expr {round(0.270 * $micron)}]
set band_bottom [[$block getCoreArea] yMin]
set rows $::env(SGR_PORT_BAND_ROWS)
set buffers {}
foreach bterm [$block getBTerms] {
    if {![string match rx_data* [$bterm getName]] && ![string match rx_rst_n* [$bterm getName]]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 950 "Port [$bterm getName] should drive one port buffer"
    }
    set output [lindex [lmap iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set iterm
    }] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} { continue }
        set iterm
    }]
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "sgr_lane"} {
        utl::error FLW 951 "The buffer of port [$bterm getName] should drive one lane pin"
    }
    set box [[lindex $loads 0] getBBox]
    lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
}

# Place them in order of their pins
set index 0
foreach item [lsort -integer -index 0 $buffers] {
    lassign $item pin_x buffer
    set width [[$buffer getMaster] getWidth]
    set x [expr {(($pin_x - $width / 2) / $site) * $site}]
    set y [expr {$band_bottom + ($index % $rows) * $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Port band: $index rx port buffers placed under their lane pins"

# Pull every other input's buffer to its own pin at the core edge
# Global placement left host_tready's buffer 11 um inside the north edge.
set core [$block getCoreArea]
set pulled 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [string match rx_* $name]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match input* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation [expr {($x / $site) * $site}] [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    incr pulled
}
puts "Port band: $pulled other input buffers pulled to their pins"
