# Clock tree hook

# Hang each SRAM clock pin on the register tree
source $::env(SGR_ROOT)/flow/scripts/sram_clocks.tcl

# Bring far leaf buffers of sparse gated branches to their registers
if {[env_var_exists_and_non_empty SGR_LEAF_PULL_NETS]} {
    source $::env(SGR_ROOT)/flow/scripts/clock_leaves.tcl
}

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SGR_SDC)

# Free the hold delay cells
# The platform bars every xp cell, the HB delay cells among them. A scan chain
# link from one flop's output to the next flop's scan input needs about 20 ps
# of delay at the fast corner, which a delay cell gives in less area than a
# chain of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Bring early clock gate branches up to the register tree's median
if {[env_var_exists_and_non_empty SGR_BALANCE_CLOCK]} {
    set_wire_rc -clock -layer M5
    source $::env(SGR_ROOT)/flow/scripts/clock_balance.tcl
}

# Save the tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair and legalize
estimate_parasitics -placement
if {[env_var_exists_and_non_empty SGR_MAX_BUFFER_PERCENT]} {
    repair_timing_helper -max_buffer_percent $::env(SGR_MAX_BUFFER_PERCENT)
} else {
    repair_timing_helper
}

# Take hold delay cells off the listed input ports
# A hold delay cell in the chain from such a pin delays every path from it;
# the hold fix below then puts delay at the endpoints that need it instead
# (runs/lane_route_05.rst: a delay cell at lane_pop cost the top 61 ps).
if {[env_var_exists_and_non_empty SGR_HOLD_KEEP_PORTS]} {
    set taken {}
    foreach port $::env(SGR_HOLD_KEEP_PORTS) {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 940 "SGR_HOLD_KEEP_PORTS: no net on port $port"
        }
        set net [$bterm getNet]
        while {1} {
            set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                break
            }
            if {[string match hold* [$inst getName]]} {
                lappend taken [$inst getName]
            }
            set net [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $taken]} {
        # remove_buffers with an unmatched name strips every buffer
        foreach name $taken {
            if {![llength [get_cells -quiet $name]]} {
                utl::error FLW 941 "SGR_HOLD_KEEP_PORTS: no cell $name"
            }
        }
        remove_buffers {*}$taken
        foreach name $taken {
            if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                utl::error FLW 942 "SGR_HOLD_KEEP_PORTS: $name was not removed"
            }
        }
    }
    puts "Hold cells taken off [join $::env(SGR_HOLD_KEEP_PORTS) {, }]: [llength $taken] ([join $taken {, }])"
}
if {[env_var_exists_and_non_empty SGR_HOLD_FIX_ROUNDS]} {
    source $::env(SGR_ROOT)/flow/scripts/hold_fix.tcl
}
detailed_placement

# Report the tree
report_clock_skew
report_clock_min_period
