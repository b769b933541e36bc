# Lane abstract views

# Load one corner only, so that the model keeps that corner's clock to output
set corner $::env(SGR_CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SGR_ODB)

# Read the constraints without input drivers, and the parasitics
# A routed lane gives its extracted parasitics and its built tree. A placed
# lane, which only the top's synthesis and early checks read, gives estimates
# and ideal clocks.
set ::sgr_views 1
if {$::env(SGR_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SGR_SDC)
    read_spef $::env(SGR_SPEF)
} else {
    read_sdc $::env(SGR_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing model and, once, the abstract
# The model's clock ports carry the lane's own tree as clock tree path arcs,
# which the top's tree builder takes as each lane's insertion delay.
file mkdir $::env(SGR_VIEWS)
set model $::env(SGR_VIEWS)/sgr_lane_$corner.lib
write_timing_model -library_name sgr_lane_$corner -cell_name sgr_lane $model

# Drop the supply pins, which the model lists as signal inputs
set file [open $model]
set text [read $file]
close $file
set dropped [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $text {} text]
if {$dropped != 2} {
    utl::error FLW 920 "Expected the VDD and VSS pins in $model, found $dropped"
}
set file [open $model w]
puts -nonewline $file $text
close $file
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SGR_VIEWS)/sgr_lane.lef
}
puts "Lane views written for the $corner corner"
