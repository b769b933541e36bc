# Hand-off views read back

# Run one step and fail on its errors and warnings
proc read_quietly {step command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set report [sta::redirect_string_end]
    if {$failed} {
        puts $report
        utl::error FLW 950 "$step failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $report]
    if {[llength $warnings]} {
        puts [join $warnings "\n"]
        utl::error FLW 950 "$step gave [llength $warnings] warnings"
    }
    return $report
}

set level $::env(SGR_LEVEL)
set views $::env(SGR_HANDOFF)/$level

# Read the abstract beside the kit's and the macros' LEFs
if {$::env(SGR_READBACK) eq "views"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SGR_CELL_LEFS) $::env(SGR_MACRO_LEFS)] {
        read_lef $lef
    }
    read_quietly "read_lef $level.lef" [list read_lef $views/$level.lef]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || $master eq ""} {
        utl::error FLW 951 "$views/$level.lef holds no macro $level"
    }
    set pins {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            lappend pins [$pin getName]
        }
    }
    puts "Readback LEF: $level, [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um, [llength $pins] signal pins"

    # Read each timing model and hold its pins to the abstract's
    foreach corner {slow typical fast} {
        read_quietly "read_liberty ${level}_$corner.lib" [list read_liberty $views/${level}_$corner.lib]
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {![llength $cell]} {
            utl::error FLW 952 "$views/${level}_$corner.lib holds no cell $level"
        }
        set model_pins [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_property $pin name}]
        set bits [lsearch -all -inline -regexp $model_pins {\[\d+\]$}]
        set buses [lsort -unique [lmap pin $bits {regsub {\[\d+\]$} $pin {}}]]
        set model_pins [lsort [lmap pin $model_pins {if {$pin in $buses} continue; set pin}]]
        if {$model_pins ne [lsort $pins]} {
            utl::error FLW 953 "${level}_$corner.lib has [llength $model_pins] pins and $level.lef [llength $pins], or their names differ"
        }
        puts "Readback Liberty: ${level}_$corner, [llength $model_pins] pins as in the abstract"
    }
    puts "Readback of the $level views passed"
    exit
}

# Link the netlist against the slow Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SGR_CELL_LEFS) $::env(SGR_MACRO_LEFS)] {
    read_lef $lef
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(SGR_MACRO_LIBS)] {
    read_liberty $lib
}
read_quietly "read_verilog $level.v" [list read_verilog $views/$level.v]
read_quietly "link_design $level" [list link_design $level]
set block [ord::get_db_block]
set unmodeled {}
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
foreach name [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$name]]} {
        lappend unmodeled $name
    }
}
if {[llength $unmodeled]} {
    utl::error FLW 954 "Cells of $level.v without a Liberty cell: [lrange $unmodeled 0 9]"
}
puts "Readback netlist: [llength [$block getInsts]] instances of [dict size $masters] cells, each in the Liberty"

# Read each corner's parasitics
foreach corner {slow typical fast} {
    read_quietly "read_spef ${level}_$corner.spef" [list read_spef $views/${level}_$corner.spef]
    set report [read_quietly "Annotation of ${level}_$corner.spef" {report_parasitic_annotation -report_unannotated}]

    # Pass drivers without parasitics only on nets without loads
    # Clock tree dummy loads and unused adder outputs drive no net at all.
    set section ""
    set unannotated {}
    set floating 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        if {[llength $pin]} {
            set net [$pin net]
            if {$net eq "NULL"} {
                set net {}
            }
        } else {
            set net [get_nets -quiet $pattern]
        }
        if {$section eq "unannotated" && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
            incr floating
        } else {
            lappend unannotated $name
        }
    }
    if {$section eq ""} {
        utl::error FLW 955 "No annotation count for ${level}_$corner.spef"
    }
    if {[llength $unannotated]} {
        utl::error FLW 956 "${level}_$corner.spef leaves [llength $unannotated] drivers with loads unannotated or partly annotated: [lrange $unannotated 0 9]"
    }
    puts "Readback SPEF: ${level}_$corner.spef annotates every driver with loads, $floating drivers without loads left out"
}

# Read each mode's constraints
set ::clock_tree_built 1
foreach mode {func shift} {
    read_quietly "read_sdc $level.$mode.sdc" [list read_sdc -mode $mode $views/$level.$mode.sdc]
    puts "Readback SDC: $level.$mode.sdc, [llength [all_clocks]] clocks"
}
puts "Readback of the $level netlist, parasitics and constraints passed"
