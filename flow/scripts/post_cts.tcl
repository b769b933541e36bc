# Clock tree hook

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SGR_SDC)

# Repair and legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
