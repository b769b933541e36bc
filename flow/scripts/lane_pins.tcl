# Lane pin sides

# Put the rx side on the south edge and every other port on the north edge
set south {}
set north {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match rx_* $name]} {
        lappend south $name
    } else {
        lappend north $name
    }
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
puts "Pin sides: [llength $south] south, [llength $north] north"
