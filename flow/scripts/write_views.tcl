# Abstract views of a level

# Load one corner only, so that the model keeps that corner's clock to output
set design $::env(DESIGN_NAME)
set corner $::env(SGR_CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SGR_ODB)

# Read the constraints without input drivers, and the parasitics
# A routed level gives its extracted parasitics and its built tree. A placed
# lane, which only the top's synthesis and early checks read, gives estimates
# and ideal clocks. The top's functional constraints set input drivers in
# every session, so set_driving_cell is an empty command while they are read.
set ::sgr_views 1
rename ::set_driving_cell ::sgr_set_driving_cell
proc ::set_driving_cell {args} {}
if {$::env(SGR_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SGR_SDC)
    read_spef $::env(SGR_SPEF)
} else {
    read_sdc $::env(SGR_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
rename ::set_driving_cell {}
rename ::sgr_set_driving_cell ::set_driving_cell

# Write the timing model and, once, the abstract
# The model's clock ports carry the level's own tree as clock tree path arcs,
# which the tree builder of the level above takes as its insertion delay.
file mkdir $::env(SGR_VIEWS)
set model $::env(SGR_VIEWS)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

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

# Write the abstract with the slow model
# SGR_ABSTRACT_TCL, when given, then edits and checks the written abstract.
if {$corner eq "slow"} {
    set abstract $::env(SGR_VIEWS)/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    if {[info exists ::env(SGR_ABSTRACT_TCL)] && $::env(SGR_ABSTRACT_TCL) ne ""} {
        source $::env(SGR_ABSTRACT_TCL)
    }
}
puts "Views of $design written for the $corner corner"
