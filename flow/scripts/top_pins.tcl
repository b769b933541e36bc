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
# rsd_tready goes opposite the channel between the two SRAM rows, where its
# port buffer has rows within reach of the pin. Anywhere else on the east
# edge it faces a replay bank and the bank's halo, which reach to 0.2 um of
# the core edge, and its buffer then stood 10.94 um from the pin in
# top_route_10, against the layout check's 10 um.
set core [$block getCoreArea]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "sgr_lane"} {
        continue
    }
    set box [$inst getBBox]
    if {[$core xMax] - [$box xMax] < 10.0 * $micron} {
        lappend spans [list [$box yMin] [$box yMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
if {[llength $spans] != 2} {
    utl::error FLW 923 "Expected two SRAMs on the east edge, one in each row, found [llength $spans]"
}
set gap_bottom [expr {[lindex $spans 0 1] / $micron}]
set gap_top [expr {[lindex $spans 1 0] / $micron}]
set middle [expr {($gap_bottom + $gap_top) / 2.0}]
set east [lsearch -all -inline -not -exact $east rsd_tready]
set_io_pin_constraint -pin_names rsd_tready -region [format "right:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
puts [format "Pin sides: rsd_tready at y %.3f to %.3f um, between the east SRAMs at %.3f and %.3f um" \
    [expr {$middle - 1.0}] [expr {$middle + 1.0}] $gap_bottom $gap_top]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
puts "Pin sides: [llength $north] north, [llength $east] east, [llength $west] west"
