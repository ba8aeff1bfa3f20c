# OVERFLOW AFTER REPAIR
# Detailed routing starts only from a global route without overflow. An incremental route stores no
# congestion markers, so the repaired design is routed again in full, the markers of that route are
# counted, and its routes become the guides.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$overflow} {
  error "global route: $overflow gcell edges over capacity after repair, see congestion_final.rpt"
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
puts "global route: no overflow after repair"
