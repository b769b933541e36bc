# Top abstract for the chip

# Write a LEF distance exactly, without the exponent or rounding of %g
proc lef_distance {value micron} {
    set text [format %.4f [expr {double($value) / $micron}]]
    return [string trimright [string trimright $text 0] .]
}

# Find the reserved M7 stripes of the floorplan
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stripe_width [expr {round($::env(M7_RESERVED_PITCH) * $micron) / 3}]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
        continue
    }
    if {[$box getDX] != $stripe_width || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        utl::error FLW 940 "M7 obstruction [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {lef_distance $value $micron}] is not a reserved stripe"
    }
    lappend stripes [list [$box xMin] [$box xMax]]
}
set stripes [lsort -integer -index 0 $stripes]
if {![llength $stripes]} {
    utl::error FLW 941 "The block has no reserved M7 stripes"
}

# Obstruct M7 only between the stripes
# The abstract writer covers every occupied layer over the whole block, M7
# included. Its M7 rectangles are cut at the stripes, which the top's own
# wires and straps leave free, so that the chip can route its host buses there.
# make handoff-bad sets sgr_abstract_check_only to check an abstract as written.
if {![info exists ::sgr_abstract_check_only] || !$::sgr_abstract_check_only} {
    set file [open $abstract]
    set lines [split [read $file] "\n"]
    close $file
    set edited {}
    set section ""
    set layer ""
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $keyword eq "END"} {
            set section ""
        } elseif {$section eq "obs" && $keyword eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$section eq "obs" && $layer eq "M7" && $keyword eq "RECT"} {
            lassign [lmap value [lrange $words 1 4] {expr {round($value * $micron)}}] x1 y1 x2 y2
            foreach stripe $stripes {
                lassign $stripe left right
                if {$right <= $x1 || $left >= $x2} {
                    continue
                }
                if {$left > $x1} {
                    lappend edited "     RECT  [join [lmap value [list $x1 $y1 $left $y2] {lef_distance $value $micron}]] ;"
                }
                set x1 [expr {max($x1, $right)}]
            }
            if {$x2 > $x1} {
                lappend edited "     RECT  [join [lmap value [list $x1 $y1 $x2 $y2] {lef_distance $value $micron}]] ;"
            }
            incr cut
            continue
        }
        lappend edited $line
    }
    if {!$cut} {
        utl::error FLW 942 "The abstract $abstract has no M7 obstruction to cut"
    }
    set file [open $abstract w]
    puts -nonewline $file [join $edited "\n"]
    close $file
}

# Read the written abstract back
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set section ""
set layer ""
set m7_boxes {}
set supply_layers [dict create VDD {} VSS {}]
set supply_boxes [dict create VDD 0 VSS 0]
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "PIN"} {
        set section [lindex $words 1]
    } elseif {$keyword eq "OBS"} {
        set section obs
    } elseif {$keyword eq "END" && ([lindex $words 1] eq $section || $section eq "obs")} {
        set section ""
    } elseif {$keyword eq "LAYER"} {
        set layer [lindex $words 1]
        if {[dict exists $supply_layers $section] && $layer ni [dict get $supply_layers $section]} {
            dict lappend supply_layers $section $layer
        }
    } elseif {$keyword eq "RECT"} {
        if {[llength $words] != 6} {
            utl::error FLW 943 "Unparsed line in $abstract: $line"
        }
        if {$section eq "obs" && $layer eq "M7"} {
            lappend m7_boxes [lmap value [lrange $words 1 4] {expr {round($value * $micron)}}]
        } elseif {[dict exists $supply_boxes $section]} {
            dict incr supply_boxes $section
        }
    }
}

# Check that the reserved M7 tracks are free and the rest is covered
set blocked 0
foreach box $m7_boxes {
    lassign $box x1 y1 x2 y2
    foreach stripe $stripes {
        lassign $stripe left right
        if {$x1 < $right && $x2 > $left} {
            utl::error FLW 944 "M7 obstruction [lmap value $box {lef_distance $value $micron}] of $abstract lies over the reserved stripe [lmap value $stripe {lef_distance $value $micron}]"
        }
    }
    if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
        utl::error FLW 945 "M7 obstruction [lmap value $box {lef_distance $value $micron}] of $abstract does not span the block"
    }
    incr blocked [expr {$x2 - $x1}]
}
set reserved [expr {[llength $stripes] * $stripe_width}]
if {$blocked + $reserved != [$die dx]} {
    utl::error FLW 946 "M7 obstructions of $abstract cover [lef_distance $blocked $micron] um of the [lef_distance [$die dx] $micron] um width outside the stripes"
}
puts [format "Abstract M7: %d reserved stripes free, %.1f%% of the width, %d obstructions between them" \
    [llength $stripes] [expr {100.0 * $reserved / [$die dx]}] [llength $m7_boxes]]

# Check that the supply pins are on the chip's connecting layer
set supply_layer $::env(SGR_SUPPLY_LAYER)
foreach net {VDD VSS} {
    set layers [dict get $supply_layers $net]
    if {$layers ne [list $supply_layer] || [dict get $supply_boxes $net] == 0} {
        utl::error FLW 947 "Supply pin $net of $abstract is on {$layers} with [dict get $supply_boxes $net] shapes, not on $supply_layer alone"
    }
    puts "Abstract supply pin $net: [dict get $supply_boxes $net] shapes on $supply_layer"
}
