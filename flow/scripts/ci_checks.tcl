# Placed design checks for CI

set failures 0
proc report {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Load the placed database at the slow corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[file extension $::env(SGR_ODB)] eq ".def"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_def $::env(SGR_ODB)
} else {
    read_db $::env(SGR_ODB)
}
set block [ord::get_db_block]
set mode $::env(SGR_MODE)
puts "Checking [$block getName] in $mode mode"

# Make every lookup in the constraints fail when it finds nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command strict_$command
    proc $command {args} [format {
        set found [strict_%1$s {*}$args]
        if {![llength $found]} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

# Read the constraints of the mode
set sdc $::env(SGR_ROOT)/constraints/[$block getName].$mode.sdc
set read_error ""
set read_ok [expr {![catch {read_sdc $sdc} read_error]}]
report sdc_lookups $read_ok [expr {$read_ok ? "every object in [file tail $sdc] found" : $read_error}]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename strict_$command $command
}

# Check for unconstrained endpoints, unclocked registers and missing delays
set setup_log [file join $::env(LOG_DIR) ci_check_setup_$mode.txt]
check_setup -verbose > $setup_log
set file [open $setup_log]
set findings [split [string trim [read $file]] "\n"]
close $file

# Find the input port that drives a net, past buffers
proc driving_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find whether a register's clock comes through a clock gate whose test enable
# the mode holds at 1
proc gate_held_open {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set port [driving_port [[$gate findITerm SE] getNet]]
            return [expr {$port ne "" && [sta::pin_sim_logic_value [sta::find_pin $port]] eq "1"}]
        }
        set input [$gate findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Find whether an endpoint is captured behind such a gate, or launched only
# from registers behind such gates
proc behind_open_gate {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set endpoint [get_ports $name]
    } else {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$inst eq "NULL"} {
            return 0
        }
        if {[gate_held_open $inst]} {
            return 1
        }
        set endpoint [get_pins $name]
    }
    set starts [get_fanin -to $endpoint -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        set start_inst [$block findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name $start]]]]
        if {$start_inst eq "NULL" || ![gate_held_open $start_inst]} {
            return 0
        }
    }
    return 1
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift it reports the registers behind such gates as unconstrained. Those are
# counted apart, because sign-off times them. Anything else fails.
set gated 0
set other {}
foreach line $findings {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} {
        continue
    }
    if {[string match *unconstrained* [lindex $findings 0]] && [behind_open_gate $line]} {
        incr gated
    } else {
        lappend other $line
    }
}
set headings [lsearch -all -inline $findings Warning:*]
set clean [expr {[llength $other] == 0 && ([llength $headings] == 0 || $gated > 0 && [llength $headings] == 1)}]
report constrained [expr {$read_ok && $clean}] \
    [expr {$clean ? "check_setup is clean[expr {$gated ? ", apart from $gated endpoints behind clock gates held open by scan_en" : ""}]" : "[lrange $headings 0 2] [lrange $other 0 4]"}]

# Check that every endpoint, outputs included, has a required time
set unconstrained_log [file join $::env(LOG_DIR) ci_unconstrained_$mode.txt]
report_checks -unconstrained -format end -group_path_count 20 > $unconstrained_log
set file [open $unconstrained_log]
set open_ends [lmap line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\mINF\M} $line -> name]} { set name } else { continue }
}]
close $file
report endpoints [expr {[llength $open_ends] == 0}] \
    [expr {[llength $open_ends] ? "unconstrained: [lrange $open_ends 0 4]" : "every endpoint has a required time"}]

# Check legal placement of cells and macros
set placement_error ""
set legal [expr {![catch {check_placement -verbose} placement_error]}]
report placement $legal [expr {$legal ? "check_placement is clean" : $placement_error}]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $inst
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] unplaced"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "[$inst getName] outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "[$inst getName] off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
report macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [lrange $problems 0 3] : "[llength $macros] macros placed inside the die, on the grid, apart"}]

# Check that every supply pin is on its net and reaches the grid
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
report supply_pins [expr {$floating == 0}] "$floating supply pins on no net"
foreach net {VDD VSS} {
    set grid_error ""
    set failed [catch {check_power_grid -net $net} grid_error]
    set connected [expr {!$failed && $grid_error ne "0"}]
    report "supply_$net" $connected [expr {$connected ? "every $net pin reaches the grid" : "check_power_grid: $grid_error"}]
}

if {$failures} {
    puts "ci_checks: $failures items failed"
    exit 1
}
puts "ci_checks: all items passed"
