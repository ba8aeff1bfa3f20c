# REPAIR ON GLOBAL ROUTES
# The stock repair of this stage is skipped. It sized up over a thousand cells on paths that met, and
# the faster paths then took hundreds of hold buffers, and its hold repair padded hundreds of ends that
# already met the margin. This repair changes only cells of failing paths and pads only ends that miss
# the hold margin.
set repair_args [expr {[info exists ::env(REPAIR_SETUP_ARGS)] ? $::env(REPAIR_SETUP_ARGS) : ""}]
set hold_args [expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : ""}]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup {*}$repair_args
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper -hold {*}$hold_args
set_dont_use $hold_cells
unset_dont_use $buffer_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
