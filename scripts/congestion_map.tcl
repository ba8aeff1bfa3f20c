# CONGESTION OF ONE LAYER
# The routed DEF is routed globally again with the flow's layers and reserves, and the routing congestion
# of MAP_LAYER is drawn over the die and dumped by gcell. MAP_LAYER placement draws the placement density
# of the DEF instead, fill cells left out.
foreach name {MAP_LEFS MAP_DEF MAP_LAYER MAP_PNG} {
  if {![info exists ::env($name)]} {
    puts "congestion map: $name is not set"
    exit 1
  }
}
foreach lef $::env(MAP_LEFS) { read_lef $lef }
read_def $::env(MAP_DEF)
set placement [expr {$::env(MAP_LAYER) eq "placement"}]
if {!$placement && [[ord::get_db_tech] findLayer $::env(MAP_LAYER)] eq "NULL"} {
  error "congestion map: no layer $::env(MAP_LAYER)"
}

if {$placement} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
} else {
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.10
  global_route -allow_congestion
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
set heatmap [expr {$placement ? "Placement" : "Routing"}]
if {$placement} {
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
} else {
  gui::set_heatmap Routing Layer $::env(MAP_LAYER)
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
file delete $::env(MAP_PNG) $::env(MAP_PNG).csv
save_image -area $area -width 600 $::env(MAP_PNG)
gui::dump_heatmap $heatmap $::env(MAP_PNG).csv
if {![file exists $::env(MAP_PNG)] || ![file exists $::env(MAP_PNG).csv]} {
  error "congestion map: no image or table written for $::env(MAP_LAYER)"
}

# SUMMARY
set file [open $::env(MAP_PNG).csv]
gets $file
set count 0
set high 0
set full 0
set total 0.0
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] 4]
  incr count
  set total [expr {$total + $value}]
  if {$value >= 90} { incr high }
  if {$value > 100} { incr full }
}
close $file
if {!$count} { error "congestion map: the table of $::env(MAP_LAYER) is empty" }
puts [format "congestion map: %s, %d gcells, mean %.1f %%, %d at 90 %% or more, %d over 100 %%" \
  $::env(MAP_LAYER) $count [expr {$total / $count}] $high $full]
