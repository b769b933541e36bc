# Top pin sides

# Put each lane's rx pins on the south edge, each straight under the lane pin
# that it feeds, on that pin's M5 track and with its size. The lanes sit flush
# with the south core edge and the rx inputs have no port buffer, so each net
# is a 1.08 um M5 stub across the die margin (runs/top_route_02.rst).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sgr_lane" || ![regexp {([0-9]+)$} [$inst getName] -> lane]} {
        continue
    }
    incr lanes
    set placed 0
    foreach port [get_ports [list rx_clk$lane rx_rst_n$lane rx_data$lane*]] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        set iterms [lmap iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { continue }
            set iterm
        }]
        if {[llength [$net getITerms]] != 1 || [llength $iterms] != 1} {
            utl::error FLW 920 "Port $name should drive one pin of [$inst getName] alone, found [llength [$net getITerms]] pins"
        }
        set box [[lindex $iterms 0] getBBox]
        if {[$box yMin] != [[$inst getBBox] yMin]} {
            utl::error FLW 921 "Pin [[lindex $iterms 0] getName] is not on the south edge of [$inst getName]"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set width [expr {([$box xMax] - [$box xMin]) / $micron}]
        set length [expr {([$box yMax] - [$box yMin]) / $micron}]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2.0}]] -pin_size [list $width $length]
        incr placed
    }
    puts "Pin sides: $placed pins of lane $lane on the south edge under their lane pins"
}
if {$lanes != 4} {
    utl::error FLW 922 "Expected 4 lanes, found $lanes"
}

# Put the host stream north, orders and resends east, and the rest west
set north {}
set east {}
set west {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob -- $name {
        rx_* { continue }
        host_* { lappend north $name }
        ord_* - rsd_* { lappend east $name }
        default { lappend west $name }
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
puts "Pin sides: [llength $north] north, [llength $east] east, [llength $west] west"
