# Global-route capacity of the lower layers
#
# top_route_02's detailed route ended its first pass with 26,197 violations,
# 22,000 of them on M2 and M3 (end-of-line keep-out, shorts, rechecks), while
# its global route used 17% of the capacity overall. SGR_GRT_ADJUST lists
# layer and adjustment pairs that hold back more of those layers for pin
# access than the platform's 0.25, so that global routing moves long wires
# up. Set here, ahead of global routing only, since the placer reads the
# adjustment too.
if {[info exists ::env(SGR_GRT_ADJUST)] && $::env(SGR_GRT_ADJUST) ne ""} {
    foreach {layer adjustment} $::env(SGR_GRT_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
        puts "Global-route adjustment of $layer: $adjustment"
    }
}

# Bring in the routed lane's obstructions again
# The lane may be rebuilt between the top's tree and its global route
# (lane_route_07 after top_route_05's tree), and its abstract's obstructions
# must bound the top's wires from here on.
if {[info exists ::env(SGR_LANE_LEF)] && $::env(SGR_LANE_LEF) ne ""} {
    source $::env(SGR_ROOT)/flow/scripts/lane_abstract.tcl
}
