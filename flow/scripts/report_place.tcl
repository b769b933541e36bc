# Placement report

# Load the placed database with both corners
source $::env(SGR_ROOT)/flow/scripts/load_corners.tcl
read_db $::env(SGR_ODB)
read_sdc $::env(SGR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report slack at each corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "SETUP slow wns [format %.1f [expr {1e12 * [sta::worst_slack_scene $slow max]}]] tns [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]"
puts "HOLD fast wns [format %.1f [expr {1e12 * [sta::worst_slack_scene $fast min]}]] tns [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]"
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end

# Count cells and the SLVT share
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "CELLS $cells SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%) AREA [format %.1f $area]"
report_design_area
