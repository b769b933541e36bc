# Flat sgr_top session

namespace eval flat {
    variable check ""
    variable corner ""
    variable mode ""
    variable lanes {}
    variable failures {}
}

# Name the check in every line it prints
proc flat::start {name} {
    variable check
    set check $name
}

proc flat::say {text} {
    variable check
    puts "$check: $text"
    flush stdout
}

# Stop on an input that can't be read, since a check that can't run fails
proc flat::cannot {text} {
    variable check
    puts "$check: cannot run: $text"
    puts "$check: FAIL"
    flush stdout
    exit 2
}

proc flat::setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        cannot "$name is not set"
    }
    return [string trim $::env($name)]
}

proc flat::readable {path} {
    if {![file readable $path]} {
        cannot "there is no file $path"
    }
    return $path
}

# Run a step at the top level and stop on any warning or error it reports
proc flat::clean {step script} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    if {[string trim $text] ne ""} {
        puts -nonewline $text
    }
    set complaints [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {$code} {
        cannot "$step: $result"
    }
    if {[llength $complaints]} {
        cannot "$step: [llength $complaints] warnings, the first: [lindex $complaints 0]"
    }
    return $result
}

# Collect a missed limit, so that every miss is printed before the verdict
proc flat::miss {text} {
    variable failures
    lappend failures $text
    say "FAIL $text"
}

# Print the verdict last and exit with it
proc flat::finish {} {
    variable check
    variable failures
    if {[llength $failures]} {
        puts "$check: FAIL ([llength $failures] missed)"
        flush stdout
        exit 1
    }
    puts "$check: PASS"
    flush stdout
    exit 0
}

# Load one corner and mode of the flat design
proc flat::load {} {
    variable corner
    variable mode
    variable lanes

    # Find every input before reading any
    set corner [setting TIMING_CORNER]
    set mode [setting TIMING_MODE]
    set top_sdc [readable constraints/sgr_top.$mode.sdc]
    set flat_sdc [readable constraints/sgr_top.flat.sdc]
    set lane_netlist [readable [setting TIMING_LANE_NETLIST]]
    set top_netlist [readable [setting TIMING_TOP_NETLIST]]
    set lane_spef [readable [setting TIMING_LANE_SPEF]]
    set top_spef [readable [setting TIMING_TOP_SPEF]]

    # Read the corner's libraries
    say "reading the $corner libraries"
    # The kit's SIMPLE libraries hang timing groups on output pins, which the
    # reader skips with warning 1212 on every run.
    suppress_msg 1212
    set mended_folder [file rootname [setting TIMING_REPORT]]-liberty
    foreach lib [setting TIMING_LIBS] {
        clean "Liberty $lib" [list read_liberty [mended [readable $lib] $mended_folder]]
    }
    unsuppress_msg 1212
    if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
        cannot "the libraries do not time in ps"
    }

    # Read both levels and link the top
    say "reading $lane_netlist and $top_netlist"
    clean "netlists" [list read_verilog $lane_netlist]
    clean "netlists" [list read_verilog $top_netlist]
    clean "link" {link_design sgr_top}

    # Check that every lane is linked to its own netlist
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == sgr_lane" *] {get_full_name $cell}]]
    if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
        cannot "the top holds the lanes {$lanes}, not u_lane0 to u_lane3"
    }
    foreach lane $lanes {
        if {![get_property [get_cells $lane] is_hierarchical]} {
            cannot "$lane is a black box, so the lane netlist was not linked"
        }
    }

    # Read the top's parasitics first, so that the lanes' port nets join them
    say "reading $top_spef"
    if {![clean "top parasitics" [list read_spef $top_spef]]} {
        cannot "$top_spef does not parse"
    }
    foreach lane $lanes {
        say "reading $lane_spef into $lane"
        if {![clean "$lane parasitics" [list read_spef -path $lane $lane_spef]]} {
            cannot "$lane_spef does not parse"
        }
    }
    if {[info exists ::env(TIMING_EXTRA_SPEF)]} {
        foreach {instance path} $::env(TIMING_EXTRA_SPEF) {
            say "reading [readable $path] into $instance"
            if {![clean "$instance parasitics" [list read_spef -path $instance $path]]} {
                cannot "$path does not parse"
            }
        }
    }
    check_annotation

    # Constrain the mode with its clocks propagated
    say "reading $top_sdc and $flat_sdc"
    set ::clock_tree_built 1
    # Every pair of these clocks is asynchronous and every crossing carries a
    # max-delay bound, so the lack of a common period (warning 1010) is expected.
    suppress_msg 1010
    clean "constraints" [list source $top_sdc]
    clean "constraints" [list source $flat_sdc]

    # Update every arrival once. The exceptions above leave them stale, and a
    # pin's arrival property then came back unset (Inf) after a fan-in query
    # instead of being brought up to date.
    sta::find_timing_cmd 1
    say "loaded $corner $mode"
}

# Mend the kit's clock gates. Each ICG gives its falling CLK to GCLK arc the
# condition "(ENA) + (!ENA * SE)", and with SE held at 1 in shift, OpenSTA then
# disables the gate's default arc too, so that no rising clock edge passes any
# gate. A copy without that one condition is read instead.
proc flat::mended {lib folder} {
    if {[file extension $lib] ne ".lib"} {
        return $lib
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
        return $lib
    }
    file mkdir $folder
    set copy [file join $folder [file tail $lib]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    say "read [file tail $lib] with its clock gates mended, from $copy"
    return $copy
}

# Stop when a net with loads has no parasitics, or only part of them
proc flat::check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set kind ""
    set loaded {}
    set partial {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count what]} {
            set kind $what
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind eq ""} {
            continue
        }
        if {$kind eq "partially unannotated"} {
            lappend partial $name
        } elseif {[loads_of $name]} {
            lappend loaded $name
        }
    }
    if {![regexp {Found \d+ unannotated} $text]} {
        cannot "the parasitic annotation report could not be read"
    }
    if {[llength $partial]} {
        cannot "[llength $partial] drivers reach only part of their loads through the parasitics, the first: [lindex $partial 0]"
    }
    if {[llength $loaded]} {
        cannot "[llength $loaded] drivers with loads have no parasitics, the first: [lindex $loaded 0]"
    }
    say "parasitics cover every driver that has loads"
}

# Count the other pins on a driver's net
proc flat::loads_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        cannot "the annotation report names $name, which is not in the netlist"
    }
    if {$net eq "NULL" || ![llength $net]} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

# Give the early and late arrival of a pin's rising edge in ps, or of either edge
proc flat::arrival {pin {edges rise}} {
    set early {}
    set late {}
    foreach edge $edges {
        lappend early [get_property $pin arrival_min_$edge]
        lappend late [get_property $pin arrival_max_$edge]
    }
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        cannot "[get_full_name $pin] has no arrival (early $early, late $late)"
    }
    return [list $early $late]
}

# List register clock pins with the clocks that reach them, leaving out memories
proc flat::register_clocks {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        lappend found [list $pin $clocks]
    }
    return $found
}

# Find the leaf pins that drive the net outside a hierarchical pin
proc flat::drivers_of {hierarchical_pin} {
    set found {}
    foreach net [get_nets -quiet -of_objects $hierarchical_pin] {
        lappend found {*}[sta::net_driver_pins $net]
    }
    return $found
}

proc flat::ps {value} {
    return [format %.1f $value]
}
