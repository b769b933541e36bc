# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is well above the M4 to M6
# layers that clock nets are routed on (12 to 20 ohm/um), and it makes the
# tree builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# Bring in the routed lane's obstructions at the top
if {[env_var_exists_and_non_empty SGR_LANE_LEF]} {
    source $::env(SGR_ROOT)/flow/scripts/lane_abstract.tcl
}

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. The pins are hung on the register
# tree again once it is built (post_cts.tcl).
set ::sgr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    lappend ::sgr_sram_clocks [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $::sgr_sram_clocks] / 2}]"
