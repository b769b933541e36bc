# Parasitics of the routed database for the timing ECO (flow/scripts/eco.tcl)
#
# Runs in a session of its own and writes no database: extract_parasitics
# orders every routed wire again (junctions and pin connections in place of
# the router's paths) and drops the router's patch rectangles, so a database
# written after it loses its min-area patches and short segments. The
# flow's final report writes its database before extraction for the same
# reason. top_route_07's ECO wrote its database after an extraction: 1,050
# rectangles against the router's 125,169, and sign-off read 24,449 Min_Area
# and 35,699 V1.M2.EN.2 markers on it.
#
# SGR_ECO_IN: the database that the ECO repairs (without .odb).
# SGR_ECO_OUT: the ECO's stem; the parasitics go to RESULTS_DIR/STEM_before.spef.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SGR_ECO_IN).odb 5_route.sdc
# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SGR_ECO_OUT)_before.spef
