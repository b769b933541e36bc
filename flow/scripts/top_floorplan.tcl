# Top floorplan hook

source $::env(SGR_ROOT)/flow/scripts/scan_swap.tcl

# Reserve a third of the M7 tracks for the chip's host buses
# The reservation is modeled as north-south routing obstructions, 100 tracks
# wide in every 300, so that signal and power wires stay between them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set pitch [expr {round($::env(M7_RESERVED_PITCH) * $micron)}]
set width [expr {$pitch / 3}]
set stripes 0
for {set x [expr {[$die xMin] + $width}]} {$x + $width <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $layer $x [$die yMin] [expr {$x + $width}] [$die yMax]
    incr stripes
}
puts "M7 reservation: $stripes stripes of [expr {$width / double($micron)}] um every [expr {$pitch / double($micron)}] um"
