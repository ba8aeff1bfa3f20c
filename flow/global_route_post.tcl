# AFTER GLOBAL ROUTING
set flow_dir [file dirname [info script]]
source [file join $flow_dir global_route_repair.tcl]
source [file join $flow_dir global_route_check.tcl]
