# Clock tree hook

# Hang each SRAM clock pin on the register tree
source $::env(SGR_ROOT)/flow/scripts/sram_clocks.tcl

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
repair_timing_helper
if {[env_var_exists_and_non_empty SGR_HOLD_FIX_ROUNDS]} {
    source $::env(SGR_ROOT)/flow/scripts/hold_fix.tcl
}
detailed_placement

# Report the tree
report_clock_skew
report_clock_min_period
