# Detailed route of the timing ECO (after flow/scripts/eco.tcl)
#
# Reads SGR_ECO_OUT_grt.odb, which the repair session wrote with the wires
# taken off every net whose pins changed or moved and those nets routed
# globally; every other net keeps its wires and its guides. Routes the
# unrouted nets in detail, fills, connects the supplies, writes
# SGR_ECO_OUT.odb and reports timing on its extraction.
#
# An incremental route can stop on a pin without access point (DRT-1231) on
# a net that the ECO did not touch, whose wire a new neighbour now blocks
# (top_route_08's first ECO, in the router's third pass on a scan input).
# The make recipe then lists the pin in SGR_ECO_OUT_access.txt and starts
# this session again, which takes the wires off each listed pin's net too,
# so that the router plans that net's access anew from its kept guide.
#
# SGR_ECO_END_ITER bounds the router's passes (the flow's 64 by default); the
# markers are written every pass so that a stopped run can be read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SGR_ECO_OUT)_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(SGR_ROOT)/flow/scripts/eco_procs.tcl
set block [ord::get_db_block]

# Take the wires off the nets of the pins that an earlier attempt found
# without access point
set access $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT)_access.txt
set unrouted 0
if {[file exists $access]} {
    set file [open $access]
    set names [split [string trim [read $file]] "\n"]
    close $file
    foreach name $names {
        set separator [string last / $name]
        set net NULL
        if {$separator < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            }
        } else {
            # The database keeps a bus bit's brackets escaped; the router's
            # message may give the name either way
            set inst_name [string range $name 0 [expr {$separator - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" && ![string match {*\\\[*} $inst_name]} {
                set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
            }
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$separator + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL"} {
            utl::error FLW 942 "ECO route: no net on the pin $name that an earlier attempt named"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
        puts "ECO route: [$net getName] (pin $name) routed again"
    }
}
puts "ECO route: wires taken off $unrouted more nets, whose pins an earlier attempt found without access point"

set end_iter 64
if {[env_var_exists_and_non_empty SGR_ECO_END_ITER]} {
    set end_iter $::env(SGR_ECO_END_ITER)
}
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(SGR_ECO_OUT)_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT).odb

eco_parasitics after
eco_report after
