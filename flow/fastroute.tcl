# ROUTING LAYERS
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# A quarter of each layer is kept back for pin access and vias, as on the platform. M6 keeps a tenth: it
# is the only layer that runs west to east over the memory rows, where no cell pin lies below it. The nets
# that reach a memory's pins from the far side cross it on M6, and at 0.9375 ns eight of them met a fifth
# on one gcell edge over memory 6 beside its pin column, with free tracks left.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
