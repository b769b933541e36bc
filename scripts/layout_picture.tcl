# Instance boxes of a level, for its layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Write the die, then one line for each placed instance
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
    puts $out "[$inst getName] $kind [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]"
}
close $out
puts "picture: wrote the boxes of [llength [$block getInsts]] instances"
