# MEMORY CLOCK PINS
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

# Each memory clock gate is placed beside its memory clock pin and fed from the tree above the leaf
# nearest that pin. Memory pins hung straight on a leaf net, with their wire, slowed the edges of every
# flop on that leaf past the slew limit at TT.
# The wrapper's ICGx1 gives 240 ps of slew at SS on a memory clock pin (25 fF and its wire) and clocks the
# memory 90 ps late. ICGx5 gives 55 ps and about the delay of the buffer it replaces.
set memory_clock_depth 2   ;# tree levels below the clock port
set memory_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach entry $::memory_clock_gates {
  lassign $entry gate_name inst_name pin root_name
  set gate [$block findInst $gate_name]
  $gate swapMaster $memory_gate_master
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y

  set best ""
  foreach leaf [tree_leaves $root] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch $root
  if {$best ne "" && ![llength [$best getBTerms]]} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
        foreach input [$leaf_buffer getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set branch [$input getNet] }
        }
      }
    }
  }

  # The gate is fed from the net of that path at a fixed depth below the root, so that the memory is clocked
  # ahead of the flops that drive its inputs. These need 50 ps of hold at the memory, and the address
  # flops behind the read and write clock gates are clocked a gate later than the flops beside them.
  set path [list $branch]
  while {![llength [[lindex $path 0] getBTerms]]} {
    set driver ""
    foreach iterm [[lindex $path 0] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set above [$input getNet] }
    }
    if {$above eq ""} break
    set path [linsert $path 0 $above]
  }
  set branch [lindex $path [expr {min($memory_clock_depth, [llength $path] - 1)}]]
  [$gate findITerm CLK] connect $branch

  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_x [expr {$side < 0 ? $edge - [ord::microns_to_dbu 3.0] - $gate_width : $edge + [ord::microns_to_dbu 3.0]}]
  $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s at %.1f %.1f, fed from %s" $inst_name $pin $gate_name \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $y] [$branch getName]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] repair.tcl]
