# Hold at the SRAM inputs of the placed top, before the clock tree

foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Collect every SRAM input pin
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 12} {
    puts "sram_hold: FAIL found [llength $srams] SRAMs, expected 12"
    exit 1
}
set pins {}
foreach pin [get_pins -of_objects $srams] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        lappend pins [get_full_name $pin]
    }
}
if {[llength $pins] != 12 * 138} {
    puts "sram_hold: FAIL found [llength $pins] SRAM inputs, expected [expr {12 * 138}]"
    exit 1
}

# Count the pins that miss hold, and the hold buffers that they need
# A BUFx2 delay at FF (about 12 ps) is taken for each buffer, so the count is
# an estimate; the clock tree moves the launching registers' arrivals too.
set buffer_ps 12.0
set missing 0
set buffers 0
set worst 1e9
foreach name $pins {
    set slack [expr {[get_property [get_pins $name] slack_min] * 1.0}]
    if {$slack < $worst} {
        set worst $slack
    }
    if {$slack < 0} {
        incr missing
        incr buffers [expr {int(ceil(-$slack / $buffer_ps))}]
    }
}
puts "sram_hold: [llength $pins] SRAM inputs, [format %.1f $worst] ps worst hold slack at FF with ideal clocks"
puts "sram_hold: $missing inputs miss hold, about $buffers hold buffers of $buffer_ps ps"
