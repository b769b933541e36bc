# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 to M7 and the M8 and M9 mesh
# The M7 straps run in the gaps between the reserved M7 stripes. The cut
# pitches keep the V6 and V8 arrays at the spacing that the kit's rules need.
# Each M7 strap is a pair of 0.544 um wires, the widest in the layer's width
# table, since the deck allows M7 640 nm wide at most (M7.W.2: 22 markers on
# the single 1.056 um straps of top_route_04).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Keep the M5 straps out of the port buffer band under each lane
# The lane pitch of 61.4 um is not a multiple of the 5.4 um strap pitch, so a
# strap there could take the M5 track of an rx pin. The obstructions only
# steer pdngen and are taken off again after it (flow/scripts/top_pdn_band.tcl).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set m5 [[ord::get_db_tech] findLayer M5]
set ::sgr_band_obstructions {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sgr_lane"} {
        set box [$inst getBBox]
        lappend ::sgr_band_obstructions [odb::dbObstruction_create $block $m5 [$box xMin] 0 [$box xMax] [$box yMin]]
    }
}

# Add a strap pair over the first rows beside each macro side
# The rows stop a halo short of a macro, and a regular strap that falls in
# the halo feeds no rail. In top_route_09 the rows between replay banks 0
# and 1 drew over M1 and M2 for 4.3 um to the next strap, the worst drop.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set halo $::env(MACRO_ROWS_HALO_X)
set pair 0.312
set gap 0.2
set first_regular [expr {$core_left + 0.24}]
set starts {}
foreach inst $macros {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / $micron}]
    set x_max [expr {[$box xMax] / $micron}]
    set y_min [expr {[$box yMin] / $micron}]
    set y_max [expr {[$box yMax] / $micron}]

    # Find the row span on each side, up to the next macro or the core edge
    set east_end $core_right
    set west_end $core_left
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] / $micron <= $y_min || [$other_box yMin] / $micron >= $y_max} {
            continue
        }
        set other_min [expr {[$other_box xMin] / $micron - $halo}]
        set other_max [expr {[$other_box xMax] / $micron + $halo}]
        if {$other_min >= $x_max && $other_min < $east_end} {
            set east_end $other_min
        }
        if {$other_max <= $x_min && $other_max > $west_end} {
            set west_end $other_max
        }
    }
    foreach side {east west} {
        if {$side eq "east"} {
            set row_start [expr {$x_max + $halo}]
            set row_end $east_end
        } else {
            set row_start $west_end
            set row_end [expr {$x_min - $halo}]
        }
        if {$row_end - $row_start < 1.0} {
            continue
        }

        # Skip a side whose rows already have a regular pair near the macro
        if {$side eq "east"} {
            set start [expr {$row_start + 0.05}]
        } else {
            set start [expr {$row_end - 0.05 - $pair}]
        }
        set nearest [expr {$first_regular + round(($start - $first_regular) / 5.4) * 5.4}]
        set covered 0
        foreach regular [list [expr {$nearest - 5.4}] $nearest [expr {$nearest + 5.4}]] {
            if {$regular >= $row_start && $regular + $pair <= $row_end && abs($regular - $start) <= 1.0} {
                set covered 1
            } elseif {abs($regular - $start) < $pair + $gap} {
                if {$side eq "east"} {
                    set start [expr {$regular + $pair + $gap}]
                } else {
                    set start [expr {$regular - $pair - $gap}]
                }
            }
        }
        if {!$covered} {
            lappend starts [format %.3f $start]
        }
    }
}

# Merge the pairs that stacked macros share, and place each one
set placed {}
foreach start [lsort -real -unique $starts] {
    if {[llength $placed] && $start - [lindex $placed end] < $pair + $gap} {
        continue
    }
    lappend placed $start
    set offset [expr {$start + 0.06 - $core_left}]
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$core_right - $core_left}] -offset $offset
}
puts "Power grid: [llength $placed] M5 strap pairs beside macros, [llength $::sgr_band_obstructions] lane bands kept free of M5"
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.0 -pitch 19.2 -offset 16.064
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.0 -pitch 19.2 -offset 16.704
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 pins to the M7 straps that cross them
define_pdn_grid -name lanes -macro -cells sgr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 pins to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
