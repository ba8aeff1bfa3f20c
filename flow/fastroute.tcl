# ROUTING LAYERS
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# A quarter of each layer is kept back for pin access and vias, as on the platform. M6 keeps nothing
# back: no cell pin lies on it, and it is the only layer that runs west to east over the memory rows.
# The nets that reach a memory's pins from the far side cross it on M6, where a gcell row holds 8.9
# tracks. A tenth kept back left 8, and with release 3.1's netlist nine nets met on one row over
# memory 6 beside its pin column, one track over on three gcell edges after repair. M4 keeps a fifth:
# it holds no cell pin either, only the memories' pin columns, and with release 3.2's netlist the gcell
# row along the top of a south memory at (87, 30) um, where the west-east nets that cannot cross the
# memory on M4 meet its clock nets, ended two edges over after repair with a quarter kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.0
