# Top pin sides

# Put each lane's rx pins on the south edge below that lane
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sgr_lane" || ![regexp {([0-9]+)$} [$inst getName] -> lane]} {
        continue
    }
    set box [$inst getBBox]
    set left [format %.2f [expr {[$box xMin] / $micron + 1.0}]]
    set right [format %.2f [expr {[$box xMax] / $micron - 1.0}]]
    set names [lmap port [get_ports [list rx_clk$lane rx_rst_n$lane rx_data$lane*]] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region bottom:$left-$right
    puts "Pin sides: [llength $names] pins of lane $lane on the south edge from $left to $right um"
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
