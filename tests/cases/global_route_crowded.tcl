# Bad case for the overflow check: the routed design of the flow, with M6 cut to a tenth of its tracks,
# is routed again with congestion allowed. The check must stop on it.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment M6 0.9
global_route -allow_congestion -congestion_iterations 5
source [file join [file dirname [info script]] .. .. flow global_route_check.tcl]
