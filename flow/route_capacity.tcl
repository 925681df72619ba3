# global routing capacity
# The router gets more of each layer than the placer was told about, because the floorplan's
# adjustments leave thousands of gcell edges overflowing round the memory blocks.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
