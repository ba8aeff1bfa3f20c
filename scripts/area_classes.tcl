# STANDARD CELL AREA BY CLASS
# Every placed cell of a DEF goes into exactly one class, by what made it: synthesis, scan, the clock tree,
# repair, hold repair, port buffering, the spares or the row set-up. A cell that keeps its synthesised name
# but not its cell was resized, and the growth over its synthesised cell is given beside its class.
# With AREA_ROWS set, the rows that placement may use are counted as well, with the soft blockages.

foreach name {AREA_LEFS AREA_DEF AREA_NETLIST AREA_REPORT} {
  if {![info exists ::env($name)]} {
    puts "area classes: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(AREA_LEFS) $::env(AREA_DEF) $::env(AREA_NETLIST)] {
  if {![file readable $path]} {
    puts "area classes: cannot read $path"
    exit 1
  }
}
source [file join [file dirname [info script]] instances.tcl]

foreach lef $::env(AREA_LEFS) { read_lef $lef }
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} { ord::dbu_to_microns $value }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# SYNTHESISED CELLS
set handle [open $::env(AREA_NETLIST)]
set synthesised [dict create]
foreach {name cell} [netlist_instances [read $handle]] {
  dict set synthesised [string map {\\ ""} $name] $cell
}
close $handle
if {[dict size $synthesised] == 0} {
  puts "area classes: no instances in $::env(AREA_NETLIST)"
  exit 1
}

# CLASSES
set classes {
  logic          "logic from synthesis"
  resized        "logic from synthesis, resized"
  registers      "registers (scan flops)"
  clock_gates    "clock gates"
  clock_tree     "clock tree buffers"
  repair         "repair buffers"
  hold           "hold buffers"
  port_buffers   "port buffers"
  spares         "spare cells"
  taps_ties      "taps, end caps and ties"
}
foreach {key label} $classes {
  dict set count $key 0
  dict set area $key 0.0
}
set growth 0.0
set fill_area 0.0
set fill_count 0
set memory_area 0.0
set unknown {}

proc kind_of {inst master synthesised} {
  set name [string map {\\ ""} [$inst getName]]
  set cell [$master getName]
  if {[regexp {^spare} $name]} { return spares }
  if {[regexp {^(TAP|PHY)_} $name] || [regexp {^(TAPCELL|TIEHI|TIELO)} $cell]} { return taps_ties }
  if {[regexp {^hold\d+$} $name]} { return hold }
  if {[regexp {^(input|output)\d+$|^(port_buffer|scan_in_buffer|scan_out_buffer|scan_mode_buffer)} $name]} {
    return port_buffers
  }
  if {[regexp {^ICG} $cell]} { return clock_gates }
  if {[regexp {^(clkbuf|clkload|clone|delaybuf|cts|memory_clock_buffer)} $name]} { return clock_tree }
  if {[$master isSequential]} { return registers }
  if {[dict exists $synthesised $name]} {
    return [expr {[dict get $synthesised $name] eq $cell ? "logic" : "resized"}]
  }
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew|place|remap|repair|buffer|gate)\d*} $name] \
      || [regexp {^(BUF|INV|HB)} $cell]} {
    return repair
  }
  return unknown
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + [master_area $master]}]
    incr fill_count
    continue
  }
  set kind [kind_of $inst $master $synthesised]
  if {$kind eq "unknown"} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
  if {$kind eq "resized"} {
    set old [$db findMaster [dict get $synthesised [string map {\\ ""} [$inst getName]]]]
    if {$old ne "NULL"} {
      set growth [expr {$growth + [master_area $master] - [master_area $old]}]
    }
  }
}
if {[llength $unknown]} {
  puts "area classes: [llength $unknown] cells fit no class, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}

# CORE AND ROWS
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set soft_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set b [$blockage getBBox]
  set bx1 [um [$b xMin]]
  set by1 [um [$b yMin]]
  set bx2 [um [$b xMax]]
  set by2 [um [$b yMax]]
  foreach row $row_boxes {
    lassign $row rx1 ry1 rx2 ry2
    set dx [expr {min($bx2, $rx2) - max($bx1, $rx1)}]
    set dy [expr {min($by2, $ry2) - max($by1, $ry1)}]
    if {$dx > 0 && $dy > 0} { set soft_area [expr {$soft_area + $dx * $dy}] }
  }
}

# REPORT
set total 0.0
set cells 0
foreach {key label} $classes {
  set total [expr {$total + [dict get $area $key]}]
  incr cells [dict get $count $key]
}
set report [open $::env(AREA_REPORT) w]
puts $report "# standard cell area by class, from [file tail $::env(AREA_DEF)]"
puts $report [format "%-34s %8s %10s %7s" class cells um2 share]
foreach {key label} $classes {
  puts $report [format "%-34s %8d %10.1f %6.1f%%" $label [dict get $count $key] [dict get $area $key] \
    [expr {100.0 * [dict get $area $key] / $total}]]
}
puts $report [format "%-34s %8d %10.1f %6.1f%%" "standard cells" $cells $total 100.0]
puts $report [format "%-34s %19.1f" "growth of the resized cells" $growth]
puts $report [format "%-34s %8d %10.1f" "filler and decap cells" $fill_count $fill_area]
puts $report [format "%-34s %19.1f" "memories" $memory_area]
puts $report [format "%-34s %19.1f" "core" $core_area]
puts $report [format "%-34s %19.1f %6.1f%%" "cells and memories over the core" [expr {$total + $memory_area}] \
  [expr {100.0 * ($total + $memory_area) / $core_area}]]
puts $report [format "%-34s %19.1f" "rows (outside the memory halos)" $row_area]
puts $report [format "%-34s %19.1f" "rows under soft blockages" $soft_area]
puts $report [format "%-34s %19.1f" "rows open to global placement" [expr {$row_area - $soft_area}]]
puts $report [format "%-34s %19.1f %6.1f%%" "cells over the rows" $total [expr {100.0 * $total / $row_area}]]
puts $report [format "%-34s %19.1f %6.1f%%" "cells over the open rows" $total [expr {100.0 * $total / ($row_area - $soft_area)}]]
close $report
set handle [open $::env(AREA_REPORT)]
puts -nonewline [read $handle]
close $handle
