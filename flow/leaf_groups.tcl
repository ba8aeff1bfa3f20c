# SHIFT REGISTERS ON ONE LEAF
# The quantum history rotates and the window's candidates load from the slots flop to flop, with little
# logic between. Where the two flops hang on different leaves, hold repair pads the path for the skew
# and derate between the leaves. Here the flops that feed each other within these units are gathered,
# a few at a time, on one leaf of the clock gate that they already share, and each leaf keeps about its
# old load. A flop only moves between leaves below the same clock gate, so gating is unchanged.
set block [ord::get_db_block]
set group_patterns {u_quantum.history* g_bank*u_window.*}
set group_limit 12          ;# flops gathered on one leaf at a time
set group_growth 2          ;# flops a leaf may gain
set group_reach 30.0        ;# um from a flop to the leaf's buffer

proc group_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc group_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock gate, or the clock port, above a leaf net.
proc group_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver [group_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set above NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [$iterm getNet] }
    }
    if {$above eq "NULL"} { return "" }
    set net $above
  }
  return ""
}

proc group_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS OF THE GROUPS
array unset ::group_leaf
array unset ::group_parent
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set matched 0
  foreach pattern $group_patterns {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set ::group_leaf($name) [$clock getNet]
  set ::group_parent($name) $name
  lappend members $inst
}

proc group_find {name} {
  while {$::group_parent($name) ne $name} {
    set ::group_parent($name) $::group_parent($::group_parent($name))
    set name $::group_parent($name)
  }
  return $name
}

# Flop to flop links through at most two cells, below one clock gate.
set links 0
foreach inst $members {
  set name [$inst getName]
  set gate [group_gate $::group_leaf($name)]
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set pending [list [list [$data getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    set driver [group_driver $net]
    if {$driver eq "" || [$driver isBlock]} continue
    set source [$driver getName]
    if {[[$driver getMaster] isSequential]} {
      if {[info exists ::group_leaf($source)] && $source ne $name \
          && [group_gate $::group_leaf($source)] eq $gate} {
        set ::group_parent([group_find $source]) [group_find $name]
        incr links
      }
      continue
    }
    if {$depth >= 2} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# PIECES OF AT MOST group_limit FLOPS
set components {}
foreach inst $members {
  dict lappend components [group_find [$inst getName]] $inst
}
set pieces {}
dict for {root flops} $components {
  if {[llength $flops] < 2} continue
  set sorted [lsort -integer -index 1 [lmap flop $flops { concat $flop [group_center $flop] }]]
  set count [expr {([llength $sorted] + $group_limit - 1) / $group_limit}]
  set size [llength $sorted]
  for {set piece 0} {$piece < $count} {incr piece} {
    set part [lrange $sorted [expr {$piece * $size / $count}] [expr {($piece + 1) * $size / $count - 1}]]
    lappend pieces [lmap entry [lsort -integer -index 2 $part] { lindex $entry 0 }]
  }
}

# LEAVES BELOW EACH GATE
set leaves {}
set load {}
set capacity {}
set leaf_place {}
foreach inst $members {
  set leaf $::group_leaf([$inst getName])
  set leaf_name [$leaf getName]
  if {![dict exists $capacity $leaf_name]} {
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
          && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    dict set capacity $leaf_name [expr {$sinks + $group_growth}]
    dict set load $leaf_name $sinks
    set driver [group_driver $leaf]
    dict set leaf_place $leaf_name [expr {$driver eq "" ? [list 0 0] : [group_center $driver]}]
    dict lappend leaves [group_gate $leaf] $leaf_name
  }
}
foreach piece $pieces {
  foreach flop $piece {
    dict incr load [$::group_leaf([$flop getName]) getName] -1
  }
}

# ASSIGN, LARGEST PIECES FIRST
set reach [ord::microns_to_dbu $group_reach]
set moved 0
set kept 0
foreach piece [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $pieces] {
  set first [lindex $piece 0]
  set gate [group_gate $::group_leaf([$first getName])]
  set x 0
  set y 0
  foreach flop $piece {
    lassign [group_center $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $piece]}]
  set y [expr {$y / [llength $piece]}]
  set choices {}
  foreach leaf_name [dict get $leaves $gate] {
    lassign [dict get $leaf_place $leaf_name] leaf_x leaf_y
    lappend choices [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_name]
  }
  set target ""
  foreach choice [lsort -integer -index 0 $choices] {
    set leaf_name [lindex $choice 1]
    if {[dict get $load $leaf_name] + [llength $piece] > [dict get $capacity $leaf_name]} continue
    lassign [dict get $leaf_place $leaf_name] leaf_x leaf_y
    set far 0
    foreach flop $piece {
      lassign [group_center $flop] flop_x flop_y
      if {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y) > $reach} { set far 1 }
    }
    if {$far} continue
    set target $leaf_name
    break
  }
  if {$target eq ""} {
    foreach flop $piece { dict incr load [$::group_leaf([$flop getName]) getName] }
    incr kept [llength $piece]
    continue
  }
  dict incr load $target [llength $piece]
  set net [$block findNet $target]
  foreach flop $piece {
    if {[$::group_leaf([$flop getName]) getName] ne $target} {
      set clock [$flop findITerm CLK]
      $clock disconnect
      $clock connect $net
      incr moved
    }
  }
}
puts "leaf groups: [llength $members] flops, $links links, [llength $pieces] pieces, $moved flops moved to\
  another leaf, $kept left where they were"
