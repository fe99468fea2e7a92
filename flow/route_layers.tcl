# Global-route capacity by layer, shared by the global route and its congestion map
# Macros block M1 to M4, so their channels carry every pin escape. M2 and M3
# keep more of their tracks free for the detailed router's pin access, while
# M4 to M7 take the platform's stock reduction.

proc apply_route_capacity {} {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.25
}
