# PIN PLACEMENT
# Pins go by interface: requests west, DFI command and column report east, both inside the corridor;
# the register port north in the middle gap of the memory row; clock, reset and scan south, with sch_clk
# at the middle of the edge, where the clock tree has its root.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pitch 0.192     ;# four tracks on M4 and M5

source [file join [file dirname [info script]] pin_order.tcl]

# The ports of one edge of the pin order, each bus from bit 0 up.
proc edge_pins {edge} {
  set names {}
  foreach base [dict get $::pin_order $edge] {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string match "$base\\\[*\\\]" $name]} {
        lappend bits $name
      }
    }
    if {![llength $bits]} {
      error "pin placement: no port $base for the $edge edge"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_in_order {names layer side start step} {
  set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.024 0.192}}]
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ROWS OF MEMORIES
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set entry [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  if {[lindex $entry 3] > ($core_top + $core_bottom) / 2} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
set corridor_bottom [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 3 }]]
set corridor_top [tcl::mathfunc::min {*}[lmap entry $north { lindex $entry 2 }]]

set widest 0
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > $widest} {
    set widest $gap
    set gap_middle [expr {([lindex $right 0] + [lindex $left 1]) / 2}]
  }
}

# WEST: REQUEST PORTS, CPU ABOVE GPU
set west [edge_pins west]
set span [expr {([llength $west] - 1) * $pitch}]
set top [expr {($corridor_top + $corridor_bottom + $span) / 2}]
place_in_order $west [dict get $::pin_layers west] west $top -$pitch

# EAST: DFI COMMAND ABOVE COLUMN REPORT
set east [edge_pins east]
set span [expr {([llength $east] - 1) * $pitch}]
set top [expr {($corridor_top + $corridor_bottom + $span) / 2}]
place_in_order $east [dict get $::pin_layers east] east $top -$pitch

# NORTH: REGISTER PORT IN THE MIDDLE GAP
set north_pins [edge_pins north]
if {[llength $north_pins] * $pitch > $widest} {
  error "pin placement: [llength $north_pins] register port pins do not fit the [format %.2f $widest] um gap"
}
set clock_index [lsearch $north_pins cfg_clk]
place_in_order $north_pins [dict get $::pin_layers north] north [expr {$gap_middle - $clock_index * $pitch}] $pitch

# SOUTH: CLOCK AT THE MIDDLE, SCAN IN TO THE WEST, SCAN OUT TO THE EAST
set south_pins [edge_pins south]
set clock_index [lsearch $south_pins sch_clk]
place_in_order $south_pins [dict get $::pin_layers south] south [expr {$die_width / 2 - $clock_index * $pitch}] $pitch

set unplaced [lmap bterm [$block getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "pin placement: no side for [join $unplaced {, }]"
}
write_pin_placement $::env(RESULTS_DIR)/lyrebird_sch.pins.tcl
