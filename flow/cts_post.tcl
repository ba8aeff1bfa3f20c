# MEMORY CLOCK PINS
# Each memory clock pin goes onto the leaf net, below its own root, whose buffer is nearest the pin.
set block [ord::get_db_block]

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        set has_sink 1
      }
    }
    if {$has_sink} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set root [$block findNet $root_name]
  set leaves [tree_leaves $root]
  if {![llength $leaves]} { set leaves [list $root] }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

source [file join [file dirname [info script]] repair.tcl]
