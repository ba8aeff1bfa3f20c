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

# Each memory gets a clock buffer of its own beside its clock pins, driven from the tree above its
# nearest leaf. Hung straight on a leaf net, the pins and their wire slowed the edges of every flop on
# that leaf past the slew limit at TT.
set memory_roots {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend memory_roots [list $inst_name $root_name] $pin
}

set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set memory_clock_depth 2   ;# tree levels below the clock port
foreach {key pins} $memory_roots {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  set iterms [lmap pin $pins { $inst findITerm $pin }]

  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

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

  # The buffer is fed from the net of that path at a fixed depth below the root, so that the memory is clocked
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

  foreach iterm $iterms { $iterm connect $branch }
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer_x [expr {[ord::dbu_to_microns $edge] + $side * 3.0}]
  set buffer_y [ord::dbu_to_microns $y]
  set loads [lmap pin $pins { get_pins "$inst_name/$pin" }]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $buffer_x $buffer_y] \
    -buffer_name memory_clock_buffer -net_name memory_clock]
  puts [format "clock tree: %s (%s) on %s at %.1f %.1f, fed from %s" $inst_name [join $pins {, }] \
    [get_full_name $buffer] $buffer_x $buffer_y [$branch getName]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] repair.tcl]
