# OVERFLOW AFTER REPAIR
# Detailed routing starts only from a global route without overflow. The repairs above reroute their
# nets incrementally and can leave overflow that a report of an earlier route would hide, so the
# congestion markers are cleared and the final routes are checked once more.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$overflow} {
  error "global route: $overflow gcell edges over capacity after repair, see congestion_final.rpt"
}
puts "global route: no overflow after repair"
