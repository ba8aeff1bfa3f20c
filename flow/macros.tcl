# MEMORY PLACEMENT
# Two rows of four, flush with the north and south core edges, with the corridor between them. In each row
# the first two and the last two memories face each other across a pin channel, so that every data pin
# points at a channel and at the corridor. The middle gap of the north row takes the register port.
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories [list [$inst getName] $inst]
  }
}
if {[llength $memories] != 8} {
  error "memory placement: found [llength $memories] fakeregfile_64x64 instances, expected 8"
}
set memories [lmap entry [lsort -dictionary -index 0 $memories] { lindex $entry 1 }]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$master getWidth]]
set memory_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.054
set row_height 0.270

# COLUMNS
set pin_channel 10.0    ;# two memories' pins on M3, M5 and M7, and the memory clock gates
set middle_gap 30.0     ;# 77 register port pins on M5 and the register block
set margin [expr {($core_width - 4 * $memory_width - 2 * $pin_channel - $middle_gap) / 2.0}]
if {$margin < 16.0} {
  error "memory placement: the core is [format %.3f $core_width] um wide, which leaves [format %.2f $margin] um outside the memories"
}
set offsets [list \
  $margin \
  [expr {$margin + $memory_width + $pin_channel}] \
  [expr {$margin + 2 * $memory_width + $pin_channel + $middle_gap}] \
  [expr {$margin + 3 * $memory_width + 2 * $pin_channel + $middle_gap}]]

# ROWS
# The north row sits on the highest row boundary that keeps it inside the core.
set south_y $core_bottom
set north_y [expr {$core_bottom + floor(($core_height - $memory_height) / $row_height) * $row_height}]
set north_orient {MY R0 MY R0}
set south_orient {R180 MX R180 MX}

foreach inst $memories index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set offset [lindex $offsets $column]
  set x [expr {$core_left + round($offset / $site_width) * $site_width}]
  if {$index < 4} {
    set y $north_y
    set orient [lindex $north_orient $column]
  } else {
    set y $south_y
    set orient [lindex $south_orient $column]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# PIN CHANNEL KEEP-OUTS
# Soft blockages keep global placement out of the channels between facing pins, so that hold buffers
# on the memory inputs find room there later. Legalisation and repair may still use them.
foreach first {0 2 4 6} {
  set left [[lindex $memories $first] getBBox]
  set right [[lindex $memories [expr {$first + 1}]] getBBox]
  create_blockage -soft -region [list \
    [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns [$left yMin]] \
    [ord::dbu_to_microns [$right xMin]] [ord::dbu_to_microns [$right yMax]]]
}
