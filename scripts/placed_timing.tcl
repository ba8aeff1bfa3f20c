# PLACED TIMING
# Setup at the slow corner in the functional mode, with wires estimated from the placement: on the placed
# database with ideal clocks, or after the tree and its repair with the clocks propagated. Lists the worst
# endpoints.
foreach name {TIMING_DB TIMING_LIBS TIMING_SDC TIMING_REPORT TIMING_PATHS} {
  if {![info exists ::env($name)]} {
    puts "placed timing: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(TIMING_DB) $::env(TIMING_LIBS) $::env(TIMING_SDC)] {
  if {![file readable $path]} {
    puts "placed timing: cannot read $path"
    exit 1
  }
}

# DESIGN
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(TIMING_DB)
# After the tree the port budgets count from the mean arrival, and the clocks are propagated.
set tree [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(TIMING_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set report [open $::env(TIMING_REPORT) w]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set insts [[ord::get_db_block] getInsts]
set cells 0
set slvt 0
foreach inst $insts {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [$inst isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set line [format "placed timing[expr {$tree ? { after the tree} : {}}]: WNS %.1f ps, TNS %.1f ps, %d cells, %d SLVT (%.2f %%)" $wns $tns $cells $slvt \
  [expr {100.0 * $slvt / $cells}]]
puts $line
puts $report $line

# WORST ENDPOINTS
# One path an endpoint, the worst 400, with the start and the end.
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $report [format "%8.1f %s -> %s" [expr {[$path slack] * 1e12}] $start $end]
}
close $report

# PATH DETAIL
set detail [open $::env(TIMING_PATHS) w]
close $detail
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $::env(TIMING_PATHS)
