# Top power grid, after pdngen

# Free the port buffer bands again for signal routing
foreach obstruction $::sgr_band_obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "Power grid: [llength $::sgr_band_obstructions] band obstructions taken off"
