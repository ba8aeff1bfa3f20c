# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SCH_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper -setup {*}[expr {[info exists ::env(REPAIR_SETUP_ARGS)] ? $::env(REPAIR_SETUP_ARGS) : ""}]
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper -hold {*}[expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : ""}]
set_dont_use $hold_cells
unset_dont_use $buffer_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
