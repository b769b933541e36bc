# Synchronizer instance list

# List every instance of the synchronizer wrappers, found by module name, so that
# the scan swap leaves their flops alone. The front end names each module
# <wrapper>$<top>.<path>, which gives the instance path directly.
set wrappers {sgr_sync sgr_reset_sync sgr_async_flag}
set paths {}
foreach module [tee -q -s result.string select -list-mod *] {
    if {![regexp {^([A-Za-z_0-9]+)\$[^.]+\.(.+)$} $module -> base path]} {
        continue
    }
    if {$base in $wrappers} {
        lappend paths $path
    }
}

set list_file [open $::env(RESULTS_DIR)/sync_instances.txt w]
puts $list_file [join [lsort $paths] "\n"]
close $list_file
puts "Synchronizer instances: [llength $paths]"
