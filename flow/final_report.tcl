# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TIMING BY CORNER
# The final layout is extracted here and the result read for each corner on its own, with the sign-off
# constraints of the functional mode read afresh, so that port budgets count from this tree. The stock
# report that follows extracts again for the drop analysis.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc -mode func [file normalize [file join [file dirname [info script]] .. constraints lyrebird_sch_func.sdc]]
set_propagated_clock [all_clocks]

set timing_report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach scene {slow fast} {
  set line [format "final timing %s: setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $line
  puts $timing_report $line
}
close $timing_report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 2 > $::env(REPORTS_DIR)/6_final_hold_fast.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 2 > $::env(REPORTS_DIR)/6_final_setup_slow.rpt
