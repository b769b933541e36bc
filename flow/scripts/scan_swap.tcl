# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Read the synchronizer instances found at synthesis
set list_file [open $::env(RESULTS_DIR)/sync_instances.txt]
set sync_paths [split [string trim [read $list_file]] "\n"]
close $list_file

proc in_synchronizer {name paths} {
    foreach path $paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# Find the flops to swap
set scan_en_net [[$block findBTerm scan_en] getNet]
set swaps {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $sync_paths]} {
        incr kept
        continue
    }
    lappend swaps $inst SDFHx${drive}_ASAP7_75t_$vt
}

# Replace each flop by its scan twin under the same name
foreach {inst scan_name} $swaps {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
}

puts "Scan swap: [expr {[llength $swaps] / 2}] flops swapped, $kept synchronizer flops kept"

# Rebind the constraints to the new flops
# Destroying a flop drops it from every exception that named it, which leaves
# that exception open at one end. Clear the clock-based exceptions and read
# the constraints again.
foreach clock [all_clocks] {
    unset_path_exceptions -from $clock
    unset_path_exceptions -to $clock
}
read_sdc $::env(SGR_SDC)
