# Global routing resources

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the crowded low layers for detailed routing, which
# takes far less time than one flat adjustment
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
