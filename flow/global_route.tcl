# ============================================================================
# global_route.tcl : routing resources per layer
# ============================================================================

# Metal2 carries most pin access, so global routing leaves it two thirds
# free for the detailed router; the upper layers keep nearly all their tracks
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets above the leaves (trunks, tree levels and delay chains) stay on
# Metal3 to Metal5, where a trunk of 4 mm costs about half the delay it
# would on Metal2
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
