# Scan chain stitching

set block [ord::get_db_block]

# Compare two flops by depth from the scan pin edge, in bands of four rows,
# alternating the lateral direction from band to band
proc compare_depth {ascending a b} {
    set band 1080
    lassign $a a_side a_depth
    lassign $b b_side b_depth
    set a_band [expr {$a_depth / $band}]
    set b_band [expr {$b_depth / $band}]
    if {$a_band != $b_band} {
        return [expr {$ascending ? $a_band - $b_band : $b_band - $a_band}]
    }
    if {$a_band % 2} {
        return [expr {$b_side - $a_side}]
    }
    return [expr {$a_side - $b_side}]
}

# Order flops away from the scan pin edge on one side and back on the other,
# so that a chain starts and ends near its pins
proc order_chain {flops} {
    set sides [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set middle [lindex $sides [expr {[llength $sides] / 2}]]
    set out {}
    set back {}
    foreach flop $flops {
        if {[lindex $flop 0] < $middle} {
            lappend out $flop
        } else {
            lappend back $flop
        }
    }
    set out [lsort -command [list compare_depth 1] $out]
    set back [lsort -command [list compare_depth 0] $back]
    return [lmap flop [concat $out $back] {lindex $flop 2}]
}

# Follow a net through single-input buffers in the direction of the signal
proc past_buffers {net} {
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Move the sinks of a tied scan output over to the chain's last flop
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set sink [$block findBTerm $port_name]
    set tied [$sink getNet]
    while {1} {
        set driver [$tied getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 903 "$port_name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            utl::error FLW 904 "$port_name is driven by $master, not by a tie cell"
        }
        set sink [$inst findITerm A]
        set tied [$sink getNet]
    }
    $sink disconnect
    $sink connect $net
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
    }
}

# Group the scan flops by the clock at their clock pin
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 901 "Scan flop [$inst getName] sees [llength $clocks] clocks"
    }
    lassign [$inst getLocation] x y
    if {$::env(SCAN_EDGE) eq "north"} {
        set flop [list $x [expr {-$y}] $inst]
    } else {
        set flop [list $y $x $inst]
    }
    dict lappend domains [get_name [lindex $clocks 0]] $flop
}

# Split each domain into its chains along the scan pin edge
set chain_clocks $::env(SCAN_CHAINS)
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    if {![dict exists $domains $clock]} {
        utl::error FLW 902 "No scan flops on $clock"
    }
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set count [llength [lsearch -all $chain_clocks $clock]]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    set part 0
    foreach index [lsearch -all $chain_clocks $clock] {
        set first [expr {$part * $size}]
        set last [expr {min(($part + 1) * $size, [llength $flops]) - 1}]
        dict set chains $index [list $clock [order_chain [lrange $flops $first $last]]]
        incr part
    }
}
foreach clock [dict keys $domains] {
    if {$clock ni $chain_clocks} {
        utl::error FLW 905 "Scan flops on $clock have no chain"
    }
}

# Connect each chain from its scan input through every flop to its scan output,
# and record it for the shift simulation. Every SDFH output is QN, so each
# flop inverts the chain.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then its cells from scan_in to scan_out, each inverting"
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock cells
    set net [past_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
    foreach inst $cells {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    drive_port "scan_out\[$index\]" $net
    puts $record "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $cells]"
    foreach inst $cells {
        puts $record "cell [$inst getName]"
    }
    puts "Scan chain $index on $clock: [llength $cells] flops"
}
close $record

# Put a buffer between a scan port and the logic behind it, where it has none
proc buffer_port {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set load_master [[[lindex $loads 0] getInst] getMaster]
            if {[string match BUF* [$load_master getName]]} {
                return 0
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }

    # Place it inside the core next to the pin, for the legalizer to finish
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}

# Buffer the scan ports
# The flow buffers ports before the chains exist, while the scan ports are
# unused, so they get their buffers here.
set buffered 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        incr buffered [buffer_port $bterm]
    }
}
puts "Scan port buffers added: $buffered"
