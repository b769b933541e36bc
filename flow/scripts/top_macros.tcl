# Top macro placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# Round down to the placement sites and rows. place_macro then moves each
# macro by less than a track, so that its pins land on the routing tracks.
proc on_site {x} {
    return [format %.3f [expr {floor($x / 0.054 + 1e-6) * 0.054}]]
}
proc on_row {y} {
    return [format %.3f [expr {floor($y / 0.270 + 1e-6) * 0.270}]]
}

# Find the macros by master and instance name
set lanes {}
set inflight {}
set replay {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sgr_lane"} {
        lappend lanes $name
    } elseif {$master eq "fakeram_256x128" && [string match *inflight* $name]} {
        lappend inflight $name
    } elseif {$master eq "fakeram_256x128" && [string match *replay* $name]} {
        lappend replay $name
    }
}
set lanes [lsort -dictionary $lanes]
set inflight [lsort -dictionary $inflight]
set replay [lsort -dictionary $replay]
if {[llength $lanes] != 4 || [llength $inflight] != 4 || [llength $replay] != 8} {
    utl::error FLW 910 "Expected 4 lanes, 4 in-flight and 8 replay SRAMs, found [llength $lanes], [llength $inflight] and [llength $replay]"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / $micron}]
set lane_height [expr {[$lane_master getHeight] / $micron}]
set sram_master [[$block findInst [lindex $inflight 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / $micron}]
set sram_height [expr {[$sram_master getHeight] / $micron}]

# Place the lanes side by side on the south edge, lane 0 at the west, on the
# first row clear of the macro row halo above the band of port buffer rows
set channel $::env(LANE_CHANNEL)
set band_top [expr {$core_bottom + $::env(SGR_PORT_BAND_ROWS) * 0.270}]
set lane_bottom [format %.3f [expr {ceil(($band_top + $::env(MACRO_ROWS_HALO_Y)) / 0.270 - 1e-6) * 0.270}]]
set x [expr {$core_left + $channel}]
foreach name $lanes {
    place_macro -macro_name $name -location [list [on_site $x] $lane_bottom] -orientation R0
    set x [expr {$x + $lane_width + $channel}]
}
set lane_top [expr {$lane_bottom + $lane_height}]

# Place a facing pair: the west SRAM mirrored so that its pins face east, the
# east SRAM upright with its pins facing west, and the channel between them
proc place_pair {west east x y channel width} {
    place_macro -macro_name $west -location [list [on_site $x] [on_row $y]] -orientation MY
    place_macro -macro_name $east -location [list [on_site [expr {$x + $width + $channel}]] [on_row $y]] -orientation R0
}

# Stack two rows of SRAMs on the lanes, with plain channels between the rows,
# and keep the rest of the core's height for the host band at the north
set row_gap 10.8
set host_band 16.2
set lower [expr {$lane_top + $row_gap}]
set upper [expr {$lower + $sram_height + $row_gap}]
if {$upper + $sram_height + $host_band > $core_top} {
    utl::error FLW 911 "The SRAM rows and the host band do not fit above the lanes"
}

# Place the replay banks as four facing pairs in the east half
set pair_width [expr {2 * $sram_width + $::env(REPLAY_CHANNEL)}]
set replay_left [expr {$core_right - 2.16 - 2 * $pair_width - $row_gap}]
set index 0
foreach column {0 1} {
    foreach y [list $lower $upper] {
        set x [expr {$replay_left + $column * ($pair_width + $row_gap)}]
        place_pair [lindex $replay $index] [lindex $replay [expr {$index + 1}]] $x $y $::env(REPLAY_CHANNEL) $sram_width
        incr index 2
    }
}

# Place the in-flight table as two facing pairs around one channel, west of
# the replay banks with room for the order ingest between them
set inflight_width [expr {2 * $sram_width + $::env(INFLIGHT_CHANNEL)}]
set inflight_left [expr {$replay_left - 21.6 - $inflight_width}]
place_pair [lindex $inflight 0] [lindex $inflight 1] $inflight_left $lower $::env(INFLIGHT_CHANNEL) $sram_width
place_pair [lindex $inflight 2] [lindex $inflight 3] $inflight_left $upper $::env(INFLIGHT_CHANNEL) $sram_width

puts "Macros placed: lanes from y $lane_bottom to y [format %.1f $lane_top], SRAM rows at y [format %.1f $lower] and [format %.1f $upper]"
