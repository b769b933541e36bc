# Timing ECO on the routed database
#
# Reads a routed and filled database (SGR_ECO_IN, by default the route
# stage's 5_3_fillcell.odb, which this stage never overwrites) with the
# parasitics of that layout, repairs setup and hold with the kit's cells,
# legalizes only the new and resized cells, takes the wires off every net
# whose pins changed or moved, routes those nets globally and writes
# SGR_ECO_OUT_grt.odb. flow/scripts/eco_route.tcl then routes them in detail
# and writes SGR_ECO_OUT.odb (5_4_eco.odb by default). The make targets
# lane-eco and top-eco copy that to 5_route.odb and run the finish stage.
#
# Parasitics: SGR_ECO_SPEF_DIR names a folder with sign-off's SS.spef and
# FF.spef of the same layout (build/signoff/NAME/parasitics); without it the
# stage reads SGR_ECO_OUT_before.spef, which flow/scripts/eco_extract.tcl
# writes in a session of its own. No extraction runs in this session before
# the database is written: extraction orders the routed wires again and
# drops the router's patches (see eco_extract.tcl). The clock steps and the
# port buffers edit the database directly; once they are done, the nets
# that they made or changed are estimated from placement and every other
# net keeps the extraction (eco_estimate_edited in eco_procs.tcl), and the
# repairs estimate each net that they make or change.
#
# Order: clock splits, port buffers, the skew chain stages taken out, late
# clock leaves, the listed clock delays, SRAM clock buffers, the clock
# window; then design repair, setup repair, hold repair, and rounds of
# design and hold repair.
#
# SGR_ECO_REROUTE_ALL = 1: take the wires off every signal net and keep the
#   global route's guides. The detailed route then takes about as long as
#   the route stage's; without it only the touched nets are routed again,
#   and a pin without access point (DRT-1231) is met by routing its net
#   again too (flow/scripts/eco_route.tcl).
# SGR_ECO_REPAIR_DESIGN = 1: mend slew and capacitance before timing.
# SGR_ECO_SLEW_MARGIN, SGR_ECO_CAP_MARGIN: margins in percent for that
#   repair, since sign-off reads slews and loads on its own extraction.
# SGR_ECO_SETUP_MARGIN: setup margin in ps for the setup repair, since the
#   route after the repair moves each path's slack by a few ps.
# SGR_ECO_HOLD_MARGIN: hold margin in ps, in place of HOLD_SLACK_MARGIN.
# SGR_ECO_HOLD_SETUP_MARGIN: setup slack in ps that hold repair keeps on the
#   paths that it delays. A net that hold repair makes has no parasitics in
#   this session (EST-0027), so its delay is an estimate.
# SGR_ECO_CLOCK_SLEW: slew in ps at the slow corner above which a clock
#   leaf is split (flow/scripts/eco_clock_split.tcl).
# SGR_ECO_DRY_RUN = 1: stop after the repair with a report, before any
#   legalizing or routing; the database is not written.
# SGR_ECO_TNS_END_PERCENT: share of failing setup endpoints to repair, in
#   place of TNS_END_PERCENT.
# SGR_ECO_DELAY_PINS: pairs of a load pin pattern and a delay cell, each put
#   in front of the pins that match after the repair, for hold misses that
#   only a sign-off mode shows.
# SGR_ECO_CLOCK_LATE: a clock and a distance in ps; its clock leaves whose
#   latest register comes more than that after its median register are
#   brought in (flow/scripts/eco_clock_late.tcl), before the skew pins and
#   the clock window.
# SGR_ECO_CLOCK_WINDOW: a clock and a window in ps; its clock leaves that
#   come more than the window before its latest register are slowed, as far
#   as the setup slack of the paths that they launch allows
#   (flow/scripts/eco_clock_window.tcl), after the skew pins below.
# SGR_ECO_SRAM_CLOCKS = 1: give each SRAM's clock buffer the place in the
#   register tree, and a delay buffer or none, that brings its clock nearest
#   the middle of the registers that launch its inputs
#   (flow/scripts/eco_sram_clocks.tcl), before the clock window.
# SGR_ECO_CLOCK_WINDOW_SRAM_LATE: the clock window's floor for the registers
#   that launch an SRAM's inputs, in ps before the SRAM's clock.
# SGR_ECO_HOLD_ROUNDS: rounds of design repair and hold repair after the
#   first hold repair (2 by default), so that slew and load are judged after
#   the cells that hold repair inserts.
#
# Every port's buffer stands at its pin before the repairs, and the ports'
# own nets are dont_touch for them (flow/scripts/eco_port_buffers.tcl).
# SGR_ECO_SKEW_PINS: pairs of a clock pin pattern and a buffer, each put in
#   front of the pins that match before the repair, to give a clock branch
#   a later arrival where its setup paths lack the time and its outgoing
#   paths have it to spare. Two pairs on one pin make a chain of two.
# SGR_ECO_SKEW_BYPASS: clock pins whose driving buffer, one stage of such a
#   chain, is taken out before the clock window: the pin and the buffer's
#   other loads go to the buffer's input net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SGR_ECO_IN).odb 5_route.sdc
# The flow's stages bar DONT_USE_CELLS in their own scripts, and load_design
# does not; without this line the ECO's repair could take any cell
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(SGR_ROOT)/flow/scripts/eco_procs.tcl
source $::env(SGR_ROOT)/flow/scripts/eco_port_buffers.tcl

# Put a cell of the given kind in front of each pin that a pattern of the
# variable names (pairs of a load pin pattern and a cell), at the pin, and
# return how many were put
proc eco_insert_delays {variable prefix} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    if {![env_var_exists_and_non_empty $variable]} {
        return 0
    }
    foreach {pattern cell} $::env($variable) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            utl::error FLW 941 "ECO: no pin matches $pattern"
        }
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set name $prefix$count
            insert_buffer -load_pins $pin -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_net -location [list $x $y]
            puts "ECO: $cell in front of [get_full_name $pin]"
            incr count
        }
    }
    return $count
}

eco_parasitics before
eco_report before

# Each cell's master and place before the repair
remove_fillers
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set before_nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

# Repair design rules and setup, then hold; the delay cells that the
# platform bars are allowed for hold, as in the flow's hold repair after the
# tree. No incremental global route is open during the repairs: open
# during them, with the estimator's source set, repair_timing stopped on
# GRT-0703 (a pin without a segment of its net's route).

# Split the clock leaves over the slew limit (flow/scripts/eco_clock_split.tcl)
set ::sgr_split_nets {}
set ::sgr_moved_insts {}
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_SLEW]} {
    source $::env(SGR_ROOT)/flow/scripts/eco_clock_split.tcl
}
# Port buffers back at their pins, and the port nets out of the repairs' reach
eco_port_buffers "before the repair"
eco_port_nets_dont_touch
# Take out the skew chain stages that SGR_ECO_SKEW_BYPASS names: the
# buffer that drives each listed pin goes, and its loads join its input net.
# The chain's buffers stand at the pin, so the joined net is as short as the
# two that it replaces, and its estimate is near its route.
proc eco_skew_bypass {} {
    set block [ord::get_db_block]
    foreach name $::env(SGR_ECO_SKEW_BYPASS) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 960 "ECO: skew bypass pin $name matches [llength $pin] pins"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 961 "ECO: $name is not driven by a buffer, so no chain stage can be taken out"
        }
        set buffer [$driver getInst]
        set feed [[$buffer findITerm A] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $feed
                incr loads
            }
        }
        puts "ECO: skew chain stage [$buffer getName] ([[$buffer getMaster] getName]) taken out ahead of $name; $loads loads to [$feed getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend ::sgr_split_nets $feed
    }
}
if {[env_var_exists_and_non_empty SGR_ECO_SKEW_BYPASS]} {
    eco_skew_bypass
}
# Bring in the clock leaves that come too late (flow/scripts/eco_clock_late.tcl)
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_LATE]} {
    source $::env(SGR_ROOT)/flow/scripts/eco_clock_late.tcl
}
# The steps above edit the database directly; their nets are estimated
# before the first repair command
eco_estimate_edited
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_LATE]} {
    late_report
}
# Delay the listed clock pins before the repair, which then sees the skew
eco_insert_delays SGR_ECO_SKEW_PINS eco_skew_
# Then the SRAM clock buffers up the tree where their SRAMs come late
# (flow/scripts/eco_sram_clocks.tcl)
if {[env_var_equals SGR_ECO_SRAM_CLOCKS 1]} {
    source $::env(SGR_ROOT)/flow/scripts/eco_sram_clocks.tcl
}
# Then slow the clock leaves that come too early (flow/scripts/eco_clock_window.tcl)
if {[env_var_exists_and_non_empty SGR_ECO_CLOCK_WINDOW]} {
    source $::env(SGR_ROOT)/flow/scripts/eco_clock_window.tcl
}
# Both steps edit the database directly; the nets that they made are
# estimated before the repairs
eco_estimate_edited
eco_sram_report "clock steps"
if {[env_var_equals SGR_ECO_REPAIR_DESIGN 1]} {
    foreach name {SLEW_MARGIN CAP_MARGIN} {
        if {[env_var_exists_and_non_empty SGR_ECO_$name]} {
            set ::env($name) $::env(SGR_ECO_$name)
        }
    }
    repair_design_helper
}
# Cells of the design, to find what each later repair adds or resizes
proc eco_cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}
proc eco_cell_changes {before} {
    set changed {}
    dict for {name master} [eco_cell_state] {
        if {![dict exists $before $name] || [dict get $before $name] ne $master} {
            lappend changed $name
        }
    }
    return $changed
}
if {[env_var_exists_and_non_empty SGR_ECO_TNS_END_PERCENT]} {
    set ::env(TNS_END_PERCENT) $::env(SGR_ECO_TNS_END_PERCENT)
}
if {[env_var_exists_and_non_empty SGR_ECO_SETUP_MARGIN]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(SGR_ECO_SETUP_MARGIN)
}
repair_timing_helper -setup
# The HB delay cells are freed for hold repair only. With no cell barred in
# the ECO session (top_route_08), they served design repair as its smallest
# buffers: the 16 wire and slew buffers of the two ECO passes were HB1xp67,
# 54 to 75 ps each at SS on long wires, and three of them in a row put 281 ps
# of delay on the replay banks' write data, the worst setup path (-44.3 ps).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[env_var_exists_and_non_empty SGR_ECO_HOLD_MARGIN]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(SGR_ECO_HOLD_MARGIN)
}
if {[env_var_exists_and_non_empty SGR_ECO_HOLD_SETUP_MARGIN]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(SGR_ECO_HOLD_SETUP_MARGIN)
}
set state [eco_cell_state]
repair_timing_helper -hold
set hold_changes [eco_cell_changes $state]
# Slew and load after the hold cells: design repair judges the cells that
# hold repair added or resized, on their nets' placement estimates, then
# hold repair mends what that costs, until a round of hold repair adds
# nothing. The HB cells are barred again for design repair. In
# top_route_13 design repair ran only before hold repair, on hold cells whose
# nets had no parasitics, and sign-off read a hold buffer's output among the
# two worst of 11 slew pins (runs/top_route_13.rst).
set hold_rounds 2
if {[env_var_exists_and_non_empty SGR_ECO_HOLD_ROUNDS]} {
    set hold_rounds $::env(SGR_ECO_HOLD_ROUNDS)
}
if {[env_var_equals SGR_ECO_REPAIR_DESIGN 1]} {
    for {set round 1} {$round <= $hold_rounds && [llength $hold_changes]} {incr round} {
        set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
        set state [eco_cell_state]
        repair_design_helper
        set design_changes [eco_cell_changes $state]
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
        set state [eco_cell_state]
        repair_timing_helper -hold
        set hold_changes [eco_cell_changes $state]
        puts "ECO: round $round after hold repair, design repair added or resized [llength $design_changes] cells, hold repair [llength $hold_changes]"
    }
}
set hb_outside 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^(hold|eco_delay_)} [$inst getName]]} {
        incr hb_outside
    }
}
puts "ECO: $hb_outside HB delay cells outside hold repair"

# Put the listed delay cells in front of the pins that SGR_ECO_DELAY_PINS
# names, after the repair
set delay_count [eco_insert_delays SGR_ECO_DELAY_PINS eco_delay_]

# No repair may have put a cell between a port and its buffer; the port
# nets are then free again
if {[eco_port_buffers "after the repair"]} {
    utl::error FLW 949 "ECO: a repair put a cell on a port's own net, which is dont_touch"
}
eco_port_nets_release

# A dry run stops here, to judge a change to the repair before any routing
if {[env_var_equals SGR_ECO_DRY_RUN 1]} {
    eco_report repaired
    puts "ECO: dry run, stopped before legalizing and routing"
    exit
}

# Legalize the new and resized cells around the others, which are locked so
# that detailed_placement leaves them where they are routed
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || $name in $::sgr_moved_insts} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set removed 0
dict for {name item} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Take the wires off every net whose pins changed or moved, or off every
# signal net
set nets [dict create]
if {[env_var_equals SGR_ECO_REROUTE_ALL 1]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
} else {
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
            && ![dict exists $changed_names $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    # Every net that gained or lost a pin, and not only through a changed or
    # moved cell: a buffer that setup repair removes leaves its loads on its
    # driver's net, whose cells all stay as they were. top_route_14's first
    # route stopped on two such nets (DRT-0206, a pin not reached).
    set merged 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set key [$inst getName]/[[$iterm getMTerm] getName]
            set old ""
            if {[dict exists $before_nets $key]} {
                set old [dict get $before_nets $key]
            }
            set new [expr {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} ? "" : [$net getName]}]
            if {$old eq $new} {
                continue
            }
            foreach name [list $old $new] {
                set other [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
                if {$other ne "NULL" && ![dict exists $nets $name]} {
                    dict set nets $name $other
                    incr merged
                }
            }
        }
    }
    puts "ECO: $merged more nets whose pins changed without a changed or moved cell"
}
foreach net $::sgr_split_nets {
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] cells added or resized, $removed removed, [dict size $nets] nets to route again"

# The clock tree's nets carry a non-default rule of double spacing, which
# their routed wires keep. On wires that it does not route again, the
# router read that rule against the supply rails and the neighbours that
# the first route had left (an ECO of 17 hold buffers on lane_route_07: 167
# spacing markers on M1 and M2, every one on a clock net, none fixed in two
# passes), where the deck's own spacing holds. Such nets keep their wires and
# lose the rule; a net routed again keeps it.
set ndr_cleared 0
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
    }
}
puts "ECO: non-default rule taken off $ndr_cleared nets whose wires stay"

# Route the changed nets globally and write the database for the route
# session (flow/scripts/eco_route.tcl), which routes them in detail, fills
# and connects the supplies. The detailed route runs in sessions of its own
# so that a route that stops on a pin without access point (DRT-1231) can
# start again from this database with that pin's net unrouted too.
# A full global route gives every net a guide; the detailed route keeps the
# wires that stand and routes the nets without. An incremental global route
# opened after the repairs routed none of the nets made before it: in
# top_route_14, 420 nets (hold buffers' nets, the late copies' nets, the
# SRAM delay buffers' nets) kept no guide and no wire, and sign-off read
# them open.
source $::env(SGR_ROOT)/flow/scripts/grt_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided 0
foreach net [dict values $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 955 "ECO: $unguided nets to route again have no global route guide"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT)_grt.odb
puts "ECO: repaired and routed globally, $::env(SGR_ECO_OUT)_grt.odb written"
