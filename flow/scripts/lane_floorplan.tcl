# Lane floorplan hook

source $::env(SGR_ROOT)/flow/scripts/scan_swap.tcl
