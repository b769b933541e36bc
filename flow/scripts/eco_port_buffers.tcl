# Port buffers in front of hold cells, in the timing ECO
#
# Sourced by flow/scripts/eco.tcl. The flow buffers every top port
# (BUFFER_PORTS_ARGS in flow/sgr_top/config.mk), and hold repair after the
# tree may then put its delay cells on a port's own net, between the pin and
# its buffer: on top_route_13's routed top 180 inputs, among them every
# ord_tdata bit and rsd_tready, drove an HB4xp67 first, whose output went to
# the port buffer (runs/top_route_13.rst). This step puts the port buffer
# back at the pin. Along each input's chain of single-load cells from the
# pin, the first BUF cell (the port buffer) takes the place and the nets of
# the chain's first cell, and the delay cells before it move one place on,
# so the path keeps its cells and its delay. An output whose pin is driven
# through delay cells from its buffer is mended the same way from the pin
# backwards. Tie cells do not switch and are left as they are.
#
# eco_port_buffers returns the number of ports mended; it appends the cells
# to ::sgr_moved_insts, for the caller to legalize, and the chain's nets to
# ::sgr_split_nets, to route again. eco_port_nets_dont_touch then marks each
# port's own net dont_touch, so that no later repair puts a cell on it, and
# eco_port_nets_release frees them after the repairs.

proc eco_port_chain_next {net direction} {
    # The one cell that follows the net away from the pin, or ""
    if {[llength [$net getBTerms]] != 1} {
        return ""
    }
    if {$direction eq "INPUT"} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [[[lindex $iterms 0] getMTerm] getName] ne "A"} {
            return ""
        }
        return [[lindex $iterms 0] getInst]
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        return ""
    }
    return [[lindex $iterms 0] getInst]
}

proc eco_port_buffers {label} {
    set block [ord::get_db_block]
    set mended 0
    set unbuffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set direction [$bterm getIoType]
        if {$direction ni {INPUT OUTPUT}} {
            continue
        }
        set first [eco_port_chain_next $net $direction]
        if {$first eq ""} {
            continue
        }
        set master [[$first getMaster] getName]
        if {[string match BUF* $master] || [string match TIE* $master]} {
            continue
        }
        # Walk the chain of delay cells away from the pin to the first BUF
        set chain {}
        set inst $first
        set buffer ""
        while {$inst ne "" && [llength $chain] < 16} {
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set buffer $inst
                break
            }
            if {![string match HB* $master]} {
                break
            }
            lappend chain $inst
            set out [[$inst findITerm [expr {$direction eq "INPUT" ? "Y" : "A"}]] getNet]
            if {$out eq "NULL"} {
                break
            }
            if {$direction eq "INPUT"} {
                set loads [$out getITerms]
                set inst ""
                if {[llength $loads] == 2 && ![llength [$out getBTerms]]} {
                    foreach iterm $loads {
                        if {[$iterm getInst] ne [lindex $chain end] && [[$iterm getMTerm] getName] eq "A"} {
                            set inst [$iterm getInst]
                        }
                    }
                }
            } else {
                set driver [$out getFirstOutput]
                set inst ""
                if {$driver ne "NULL" && [llength [$out getITerms]] == 2 && ![llength [$out getBTerms]]} {
                    set inst [$driver getInst]
                }
            }
        }
        if {$buffer eq ""} {
            lappend unbuffered "[$bterm getName] ([[$first getMaster] getName] [$first getName])"
            continue
        }
        # The chain's nets from the pin: n0 (the port's), n1 ... nk (the
        # buffer's far net). The buffer takes n0 and n1; each delay cell i
        # then takes the nets that cell i - 1 had, one place on.
        set cells [concat $chain [list $buffer]]
        set in_pin [expr {$direction eq "INPUT" ? "A" : "Y"}]
        set out_pin [expr {$direction eq "INPUT" ? "Y" : "A"}]
        set nets {}
        foreach cell $cells {
            lappend nets [[$cell findITerm $in_pin] getNet]
        }
        lappend nets [[$buffer findITerm $out_pin] getNet]
        set places {}
        foreach cell $cells {
            lappend places [$cell getLocation]
        }
        foreach cell $cells {
            [$cell findITerm A] disconnect
            [$cell findITerm Y] disconnect
        }
        set order [concat [list $buffer] $chain]
        for {set i 0} {$i < [llength $order]} {incr i} {
            set cell [lindex $order $i]
            [$cell findITerm $in_pin] connect [lindex $nets $i]
            [$cell findITerm $out_pin] connect [lindex $nets [expr {$i + 1}]]
            $cell setLocation {*}[lindex $places $i]
            $cell setPlacementStatus PLACED
            lappend ::sgr_moved_insts [$cell getName]
        }
        foreach n $nets {
            lappend ::sgr_split_nets $n
        }
        incr mended
    }
    puts "Port buffers, $label: $mended ports had delay cells between the pin and the port buffer; the buffer now stands at the pin"
    if {[llength $unbuffered]} {
        utl::error FLW 948 "Port buffers, $label: [llength $unbuffered] ports reach a delay cell and no buffer: [join [lrange $unbuffered 0 4] {; }]"
    }
    return $mended
}

proc eco_port_nets_dont_touch {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set_dont_touch [get_nets -quiet [$net getName]]
        incr count
    }
    puts "Port buffers: $count port nets dont_touch for the repairs"
}

proc eco_port_nets_release {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            unset_dont_touch [get_nets -quiet [$net getName]]
        }
    }
}
