# SRAM clock pins placed against their launching registers, in the timing ECO
#
# Sourced by flow/scripts/eco.tcl with the layout's parasitics read, after the
# late leaves (flow/scripts/eco_clock_late.tcl) and before the estimator is
# set up. Each SRAM's clock pin hangs on a buffer of its own beside a leaf of
# the register tree, fed from that leaf's parent net
# (flow/scripts/sram_clocks.tcl). On top_route_13's routed top the replay
# banks 4 to 7 hung on the late fourth-level nets of core_clk and were
# clocked 489 to 511 ps at SS, while the registers that launch their inputs
# came at 411 to 473 ps: SRAM minus register up to 99.5 ps on the flow's
# extraction, 75.3 ps in the flat clock report after the ECO
# (runs/top_route_13.rst).
#
# For each SRAM, its clock buffer is tried on its present net and one and
# two levels up the register tree, each alone and behind a delay buffer of
# each size in SGR_ECO_SRAM_CLOCK_BUFFERS, and the SRAM's clock arrival is
# read for each trial, with the nets that the trial changed estimated from
# placement (eco_estimate_nets in eco_procs.tcl). The SRAM keeps the trial whose clock lies nearest to
# the middle of the registers that launch its inputs, plus
# SGR_ECO_SRAM_CLOCK_BIAS ps (2.5 by default: the clock window can raise the
# earliest of those registers, not bring the latest in). Arrivals are
# midpoints at SS, as in the flat clock report (scripts/clock_report.tcl).
# The clock window then holds the SRAM's launching registers to within
# SGR_ECO_CLOCK_WINDOW_SRAM_LATE ps before its clock
# (flow/scripts/eco_clock_window.tcl). Only buffer ancestors count, so a clock
# gate bounds the climb. This step runs before the clock window, and keeps
# each SRAM's chosen arrival in ::sgr_sram_clock for it.
# ::sgr_split_nets gets the nets to route again.

set block [ord::get_db_block]
set sram_bias 2.5
if {[env_var_exists_and_non_empty SGR_ECO_SRAM_CLOCK_BIAS]} {
    set sram_bias $::env(SGR_ECO_SRAM_CLOCK_BIAS)
}
set sram_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
if {[env_var_exists_and_non_empty SGR_ECO_SRAM_CLOCK_BUFFERS]} {
    set sram_buffers $::env(SGR_ECO_SRAM_CLOCK_BUFFERS)
}
set ::sgr_sram_clock [dict create]

proc sram_mid {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 951 "SRAM clocks: [get_full_name $pin] has no arrival"
    }
    return [expr {$late / 1.05}]
}

# The late arrival at a buffer's output, scaled as the midpoint
proc sram_out_mid {inst} {
    sram_mid [get_pins [$inst getName]/Y]
}

set moved 0
foreach cell [get_cells -hierarchical -filter "is_memory" *] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
        utl::error FLW 952 "SRAM clocks: $name has [llength $clock_pin] register clock pins"
    }
    set sram [sram_mid $clock_pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
    set low 1e9
    set high -1e9
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            set mid [sram_mid $start]
            set low [expr {min($low, $mid)}]
            set high [expr {max($high, $mid)}]
        }
    }
    if {$low > $high} {
        utl::error FLW 953 "SRAM clocks: no register launches the inputs of $name"
    }
    set buffer [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        puts "SRAM clocks: $name is not driven by a buffer; left as it is"
        continue
    }
    set buffer [$buffer getInst]
    # The buffer ancestors above the SRAM's clock buffer
    set feed [[$buffer findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        puts "SRAM clocks: $name, [$buffer getName] is not fed by a buffer; left as it is"
        continue
    }
    set parent [$parent getInst]
    set parent_mid [sram_out_mid $parent]
    # The nets a level up, as far as buffers go
    set nets [list $feed]
    set ancestor $parent
    for {set level 1} {$level <= 2} {incr level} {
        set up_net [[$ancestor findITerm A] getNet]
        set up [$up_net getFirstOutput]
        if {$up eq "NULL" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
            break
        }
        set ancestor [$up getInst]
        lappend nets $up_net
    }
    # Try each net, alone and behind each delay buffer
    set target [expr {($low + $high) / 2.0 + $sram_bias}]
    set pin [$buffer findITerm A]
    set index 0
    while {[$block findInst eco_sram_delay_$index] ne "NULL" || [$block findNet eco_sram_delay_${index}_net] ne "NULL"} {
        incr index
    }
    set best [list 0 "" $sram]
    set tried {}
    for {set level 0} {$level < [llength $nets]} {incr level} {
        set net [lindex $nets $level]
        foreach delay_master [concat [list ""] $sram_buffers] {
            if {$level == 0 && $delay_master eq ""} {
                continue
            }
            $pin disconnect
            if {$delay_master eq ""} {
                $pin connect $net
            } else {
                set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] eco_sram_delay_$index]
                set delay_net [odb::dbNet_create $block eco_sram_delay_${index}_net]
                $delay_net setSigType CLOCK
                [$delay findITerm A] connect $net
                [$delay findITerm Y] connect $delay_net
                $pin connect $delay_net
                $delay setLocation {*}[$buffer getLocation]
                $delay setPlacementStatus PLACED
            }
            eco_estimate_nets $feed $net [$pin getNet]
            set arrival [sram_mid $clock_pin]
            lappend tried [format "%d%s %.1f" $level [expr {$delay_master eq "" ? "" : "+[lindex [split $delay_master _] 0]"}] $arrival]
            if {abs($arrival - $target) < abs([lindex $best 2] - $target)} {
                set best [list $level $delay_master $arrival]
            }
            # Take the trial out again
            $pin disconnect
            if {$delay_master ne ""} {
                [$delay findITerm A] disconnect
                [$delay findITerm Y] disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
            $pin connect $feed
            eco_estimate_nets $feed $net
        }
    }
    lassign $best level delay_master arrival
    set line [format "SRAM clocks: %s at %.1f ps, launching registers %.1f to %.1f ps, aim %.1f ps" $name $sram $low $high $target]
    if {$level == 0 && $delay_master eq ""} {
        puts "$line; left as it is ([$buffer getName] on [$feed getName]; tried [join $tried {, }])"
        continue
    }
    set net [lindex $nets $level]
    $pin disconnect
    set how [expr {$level ? "moved $level levels up to [$net getName]" : "left on [$net getName]"}]
    if {$delay_master ne ""} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] eco_sram_delay_$index]
        set delay_net [odb::dbNet_create $block eco_sram_delay_${index}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delay_net
        $pin connect $delay_net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        lappend ::sgr_split_nets $delay_net
        append how ", behind $delay_master [$delay getName]"
    } else {
        $pin connect $net
    }
    lappend ::sgr_split_nets $feed $net [[$buffer findITerm Y] getNet]
    eco_estimate_nets $feed $net [$pin getNet]
    set arrival [sram_mid $clock_pin]
    dict set ::sgr_sram_clock $name $arrival
    incr moved
    puts [format "%s; %s %s, now %.1f ps (tried %s)" $line [$buffer getName] $how $arrival [join $tried {, }]]
}
puts "SRAM clocks: $moved SRAM clock buffers moved or delayed"
