# Global route set-up

# Give the horizontal layers M4 and M6 more room than the platform's 0.25 on
# every layer. Overflow under the pin band was on M2, M4 and M6, while the
# vertical layers there carried under a third of their tracks. M2 keeps the
# margin for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
