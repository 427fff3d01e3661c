# Global routing

# Layer capacity
# M2 and M3 carry most of the demand and all the pin access, while M4 to M7 stay below a seventh used, so
# the lower layers are derated more to move routes up and ease detailed routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
