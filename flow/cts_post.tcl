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

# Each memory clock gate is placed beside its memory clock pin. The wrapper's ICGx1 gives 240 ps of slew at
# SS on a memory clock pin (25 fF and its wire) and clocks the memory 90 ps late. ICGx5 gives 55 ps.
set memory_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set channels {}
foreach entry $::memory_clock_gates {
  lassign $entry gate_name inst_name pin root_name
  set gate [$block findInst $gate_name]
  $gate swapMaster $memory_gate_master
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y

  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_x [expr {$side < 0 ? $edge - [ord::microns_to_dbu 3.0] - $gate_width : $edge + [ord::microns_to_dbu 3.0]}]
  $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend channels [list [expr {$y > [[$block getCoreArea] yCenter]}] $x $y $gate $root_name]
}

# MEMORY CLOCK BUFFERS
# The gates of the two memories that face each other across a pin channel share a BUFx12 of their own,
# which is fed from the tree net one level below the clock port (memory_clock_depth), on the path to the
# leaf nearest the channel.
# The memory is then clocked ahead of the flops that drive its inputs, which need 50 ps of hold there.
# Hanging the gates on that tree net directly put six memories on one net in a smaller floorplan, and the
# load delayed every gated branch below it by up to 50 ps.
set memory_clock_depth 1   ;# tree levels below the clock port
set memory_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set groups {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
  lassign $entry north x
  if {[llength $groups] && [lindex $groups end 0 0] == $north \
      && $x - [lindex $groups end end 1] < [ord::microns_to_dbu 16.0]} {
    lset groups end [concat [lindex $groups end] [list $entry]]
  } else {
    lappend groups [list $entry]
  }
}
set buffer_index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
  set root [$block findNet [lindex $group 0 4]]

  set best ""
  foreach leaf [tree_leaves $root] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set path [list [expr {$best eq "" ? $root : $best}]]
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

  set buffer [odb::dbInst_create $block $memory_buffer_master "memory_clock_buffer_$buffer_index"]
  set net [odb::dbNet_create $block "memory_clock_$buffer_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  lassign [driver_location $branch] branch_x branch_y
  $buffer setLocation $branch_x $branch_y
  $buffer setPlacementStatus PLACED
  foreach entry $group {
    set gate [lindex $entry 3]
    [$gate findITerm CLK] connect $net
    puts [format "clock tree: %s on memory_clock_buffer_%d, fed from %s" [$gate getName] $buffer_index [$branch getName]]
  }
  incr buffer_index
}

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] repair.tcl]
