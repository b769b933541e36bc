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
