# Lane abstract views

# Load one corner only, so that the model keeps that corner's clock to output
set corner $::env(SGR_CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SGR_ODB)

# Read the constraints without input drivers
set ::sgr_views 1
read_sdc $::env(SGR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the timing model and, once, the abstract
file mkdir $::env(SGR_VIEWS)
write_timing_model -library_name sgr_lane_$corner -cell_name sgr_lane $::env(SGR_VIEWS)/sgr_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SGR_VIEWS)/sgr_lane.lef
}
puts "Lane views written for the $corner corner"
