# Global routing

# Layer capacity
# M2 and M3 carry most of the demand and all the pin access, while M4 to M7 stay below a seventh used, so
# the lower layers are derated more to move routes up and ease detailed routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Clock layers
# Clock nets route on M4 to M7, whose resistance per um is 40 to 65 % of M2 and M3, so that the long nets near
# the root of the tree stay fast. Signals keep MIN_ROUTING_LAYER to MAX_ROUTING_LAYER of config.mk, which the
# tree stage does not see.
set_routing_layers -signal M2-M7 -clock M4-M7
