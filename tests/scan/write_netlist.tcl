# Netlist of a placed database

read_db $::env(SCAN_ODB)

# Leave out cells without signal pins (taps, fillers, decaps), as the flow's
# final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB), [llength $physical] physical-only masters left out"
