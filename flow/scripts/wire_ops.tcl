# Count the routed wires' encoding operations of a database, before and,
# with SGR_EXTRACT = 1, after extract_parasitics in the same session
#
#   SGR_ODB=DB [SGR_EXTRACT=1 RCX_RULES=RULES] openroad -no_init -exit wire_ops.tcl
#
# Prints one line per count, by the operation's name in dbWireDecoder. RECT
# counts the router's patch rectangles. On top_route_07's routed database
# extraction took RECT from 125,169 to 0 and wrote JUNCTION, ITERM and BTERM
# operations where the router had written paths (runs/top_route_08.rst).

set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
read_db $::env(SGR_ODB)

proc wire_ops {label} {
    set counts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            dict incr counts $op
            if {$op == 12} {
                break
            }
        }
    }
    foreach op [lsort -integer [dict keys $counts]] {
        puts [format "%-10s %-10s %9d" $label [lindex $::names $op] [dict get $counts $op]]
    }
}

wire_ops before
if {[info exists ::env(SGR_EXTRACT)] && $::env(SGR_EXTRACT) eq "1"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    wire_ops after
}
