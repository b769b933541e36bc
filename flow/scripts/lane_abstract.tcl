# Take the routed lane's obstructions into the top's database
#
# The top's synthesis, floorplan and placement may read the placed lane's
# views (make lane-place-views) while the lane is still being routed. The
# database keeps the lane master of the abstract that the floorplan read, so
# before the tree step this script adds the obstructions of SGR_LANE_LEF, the
# routed lane's abstract, to that master. Each obstruction already in the
# master must lie inside a new one on its layer: the routed lane's extents
# then stand in the database as they do in the routed abstract. Boxes equal
# to one already there are not added again.

proc lane_abstract_obstructions {path macro} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set inside 0
    set obs 0
    set layer ""
    set boxes {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} {
            continue
        }
        if {[lindex $words 0] eq "MACRO" && [lindex $words 1] eq $macro} {
            set inside 1
        } elseif {$inside && [lindex $words 0] eq "OBS"} {
            set obs 1
        } elseif {$obs && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$obs && [lindex $words 0] eq "RECT"} {
            if {[llength $words] != 6 || $layer eq ""} {
                utl::error FLW 933 "Unparsed obstruction line in $path: $line"
            }
            lappend boxes [list $layer {*}[lrange $words 1 4]]
        } elseif {$obs && [lindex $words 0] eq "END"} {
            break
        } elseif {$obs} {
            utl::error FLW 933 "Unparsed obstruction line in $path: $line"
        }
    }
    if {![llength $boxes]} {
        utl::error FLW 930 "No obstructions of macro $macro found in $path"
    }
    return $boxes
}

set lef $::env(SGR_LANE_LEF)
set db [ord::get_db]
set tech [$db getTech]
set micron [$tech getDbUnitsPerMicron]
set master [$db findMaster sgr_lane]
if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 934 "The database has no sgr_lane master"
}
set new {}
foreach box [lane_abstract_obstructions $lef sgr_lane] {
    lassign $box name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        utl::error FLW 932 "Layer $name of $lef is not in the technology"
    }
    lappend new [list $name {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $micron)}}]]
}
set old {}
foreach box [$master getObstructions] {
    lappend old [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $old {
    lassign $box name x1 y1 x2 y2
    set covered 0
    foreach cover $new {
        lassign $cover cname cx1 cy1 cx2 cy2
        if {$cname eq $name && $cx1 <= $x1 && $cy1 <= $y1 && $cx2 >= $x2 && $cy2 >= $y2} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        utl::error FLW 931 "Obstruction $box of the database's lane master is not inside the routed abstract $lef"
    }
}
set added 0
foreach box $new {
    if {[lsearch -exact $old $box] >= 0} {
        continue
    }
    lassign $box name x1 y1 x2 y2
    odb::dbBox_create $master [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr added
}
puts "Lane abstract: [llength $old] obstructions in the database, [llength $new] in $lef, $added added"
