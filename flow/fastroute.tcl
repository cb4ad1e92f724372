# ============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is crowded by cell pins and Metal3 carries the pin escapes, so they
# keep more spare capacity than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
