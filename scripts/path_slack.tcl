# WORST SETUP THROUGH ONE GROUP OF REGISTERS
# Reads the routed DEF with extracted parasitics at one corner and reports the worst setup paths that
# leave the registers matching SLACK_FROM, for the closure decisions of doc/floorplan.rst.

foreach name {SLACK_LEFS SLACK_LIBS SLACK_DEF SLACK_SDC SLACK_SPEF SLACK_FROM} {
  if {![info exists ::env($name)]} {
    puts "path slack: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SLACK_LEFS) $::env(SLACK_LIBS) $::env(SLACK_DEF) $::env(SLACK_SDC) $::env(SLACK_SPEF)] {
  if {![file readable $path]} {
    puts "path slack: cannot read $path"
    exit 1
  }
}

foreach lef $::env(SLACK_LEFS) { read_lef $lef }
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_def $::env(SLACK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

set registers [get_cells $::env(SLACK_FROM)]
if {![llength $registers]} {
  puts "path slack: no register matches $::env(SLACK_FROM)"
  exit 1
}
set paths [find_timing_paths -from $registers -path_delay max -group_path_count 5 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "path slack: no path from $::env(SLACK_FROM)"
  exit 1
}
foreach path $paths {
  puts [format "path slack: %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
