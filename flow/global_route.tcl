# Metal2 is kept light because detailed routing slows most where it is crowded. These values are set for the
# router only, because the placer reads them too and inflates cells against them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
