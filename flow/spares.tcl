# SPARE CELLS
# Gates, tie cells and tie nets are dont_touch. The flops are not, because the tree builder stops on a
# dont_touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# GROUP MIX
# Each entry: kind, cell, count.
set mix {
  flop   SDFHx1_ASAP7_75t_L  2
  inv    INVx1_ASAP7_75t_L   2
  nand2  NAND2x1_ASAP7_75t_L 2
  nor2   NOR2x1_ASAP7_75t_L  2
  xor2   XOR2x2_ASAP7_75t_L  1
  buf    BUFx2_ASAP7_75t_L   1
  aoi21  AOI21x1_ASAP7_75t_L 1
  oai21  OAI21x1_ASAP7_75t_L 1
  aoi22  AOI22x1_ASAP7_75t_L 1
  oai22  OAI22x1_ASAP7_75t_L 1
  ao22   AO22x1_ASAP7_75t_L  1
}
set register_mix {
  cfg_flop SDFHx1_ASAP7_75t_L 2
}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

# SITES
# Eight columns over the core. Rows: one in each memory row, and two that split the corridor into equal
# bands, which keeps the groups out of the corridor's edges, where the nets into the memory rows converge.
# A memory-row site stands a third of the way from the core edge to the nearest corridor row, so that the
# core edge is no further from it than the middle of the band above.
set columns 8
set corridor_rows 2
set halo [dbu 2.0]

set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] < 12} {
  error "spares: [llength $keepouts] memories and pin channels found, expected 8 and 4"
}

# Memory rows and the north middle gap
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_row {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    lappend north_row [list [$box xMin] [$box xMax]]
  }
}
set north_row [lsort -integer -index 0 $north_row]
set gap_left 0
set gap_right 0
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > $gap_right - $gap_left} {
    set gap_left [lindex $west 1]
    set gap_right [lindex $east 0]
  }
}
if {$south_top == [$core yMin] || $north_bottom == [$core yMax] || $gap_right == 0} {
  error "spares: memory rows or the north middle gap not found"
}

set band [expr {($north_bottom - $south_top) / double($corridor_rows)}]
set corridor {}
for {set row 0} {$row < $corridor_rows} {incr row} {
  lappend corridor [expr {round($south_top + ($row + 0.5) * $band)}]
}
set row_heights [concat \
  [expr {round([$core yMin] + ([lindex $corridor 0] - [$core yMin]) / 3.0)}] \
  $corridor \
  [expr {round([$core yMax] - ([$core yMax] - [lindex $corridor end]) / 3.0)}]]

# A site whose group would reach a keep-out is moved clear of it along its row, by at most a quarter of
# a column. The group would otherwise step over the memory into the pin channel. Farther sites are dropped.
set clearance [dbu 3.0]   ;# half a register group's width and a margin
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]

proc kept_out {keepouts x y margin} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin} {
      return 1
    }
  }
  return 0
}

set sites {}
set dropped 0
set moved 0
foreach y $row_heights {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    if {[kept_out $keepouts $x $y $clearance]} {
      set best ""
      foreach box $keepouts {
        lassign $box left bottom right top
        foreach candidate [list [expr {$left - $clearance - 1}] [expr {$right + $clearance + 1}]] {
          if {abs($candidate - $x) > $pitch_x / 4 || [kept_out $keepouts $candidate $y $clearance]} continue
          if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
        }
      }
      if {$best eq ""} {
        incr dropped
        continue
      }
      set x $best
      incr moved
    }
    lappend sites [list $x $y]
  }
}

# Four more stand where the likely changes sit: two side by side at the middle of the north middle gap,
# below the register port pins and clear of the port buffers, and two in the east column by the DFI pins,
# a third and two thirds of the way between its corridor sites.
set gap_middle [expr {($gap_left + $gap_right) / 2}]
set port_y [expr {[$core yMax] - [dbu 7.0]}]
set east_x [expr {round([$core xMin] + ($columns - 0.5) * $pitch_x)}]
set corridor_gap [expr {[lindex $corridor 1] - [lindex $corridor 0]}]
set added [list \
  [list [expr {$gap_middle - [dbu 4.1]}] $port_y] \
  [list [expr {$gap_middle + [dbu 4.1]}] $port_y] \
  [list $east_x [expr {[lindex $corridor 0] + round($corridor_gap / 3.0)}]] \
  [list $east_x [expr {[lindex $corridor 0] + round(2 * $corridor_gap / 3.0)}]]]
foreach site $added {
  lassign $site x y
  if {[kept_out $keepouts $x $y $clearance]} {
    error "spares: the added site [um $x] [um $y] lies on a memory, a halo or a pin channel"
  }
  lappend sites $site
}

# Register groups take the cfg_clk flops: the sites north of the corridor's middle and west of the
# north middle gap's east edge, which covers the north-west quarter and the gap.
set register_right $gap_right
set register_bottom [expr {($south_top + $north_bottom) / 2}]

# CLOCKS
set clock_nets {}
foreach clock {sch_clk cfg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no net on the clock port $clock"
  }
  dict set clock_nets $clock [$port getNet]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# GROUPS
# Every spare sits next to a tie cell of its own row that serves at most three spares, so that each tie
# net spans a few microns and routes on M2 and M3; cutting a spare loose then changes no mask above M3.
# A flop sits between two tie cells: D and SE on the one at its left, SI on the one at its right, because
# D and SI are M2 pins on one track, which the router joined over M4 when they shared a net. Flops go in
# pairs with a gate on either side of each, the other gates in pairs, and an odd gate joins the narrowest
# pair. A gate takes the nearest tie cell, the left one of two.
# The clusters are laid out in three rows around the site, on the site grid, and fixed there, since
# legalisation and the mirroring pass split them; the other cells are legalised around them.
set tie_master [$db findMaster $tie_low]
set high_master [$db findMaster $tie_high]
set row_height [$tie_master getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc width {cells} {
  set total 0
  foreach cell $cells { incr total [[lindex $cell 1] getWidth] }
  return $total
}

proc narrowest {lists} {
  set best 0
  for {set number 1} {$number < [llength $lists]} {incr number} {
    if {[width [lindex $lists $number]] < [width [lindex $lists $best]]} { set best $number }
  }
  return $best
}

# Fixed cells, memories with their halos and hard blockages, which the clusters step over.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set margin [expr {[$inst isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_x {obstacles x y width height} {
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$y + $height <= $bottom || $y >= $top || $x + $width <= $left || $x >= $right} continue
    return [free_x $obstacles $right $y $width $height]
  }
  return $x
}

proc in_row {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} { return 1 }
  }
  return 0
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
set created 0
set ties 0
set index 0
foreach site $sites {
  lassign $site site_x site_y
  set group [format "spare_g%02d" $index]
  set register [expr {$site_x <= $register_right && $site_y >= $register_bottom}]
  set entries [expr {$register ? [concat $register_mix $mix] : $mix}]

  set flops {}
  set gates {}
  foreach {kind cell count} $entries {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    for {set number 0} {$number < $count} {incr number} {
      set spare [list ${group}_${kind}_$number $master $kind]
      if {[string match *flop $kind]} { lappend flops $spare } else { lappend gates $spare }
    }
  }

  # Clusters
  set tie_count 0
  set clusters {}
  foreach {first second} $flops {
    set cluster [list [lindex $gates 0]]
    set gates [lrange $gates 1 end]
    foreach flop [list $first $second] {
      lappend cluster [list ${group}_tie_low_$tie_count $tie_master tie_low] $flop
      lappend cluster [list ${group}_tie_low_[incr tie_count] $tie_master tie_low] [lindex $gates 0]
      set gates [lrange $gates 1 end]
      incr tie_count
    }
    lappend clusters $cluster
  }
  set first_pair [llength $clusters]
  foreach {first second} $gates {
    if {$second eq ""} {
      set pair [expr {$first_pair + [narrowest [lrange $clusters $first_pair end]]}]
      lset clusters $pair [concat [lindex $clusters $pair] [list $first]]
      continue
    }
    lappend clusters [list $first [list ${group}_tie_low_$tie_count $tie_master tie_low] $second]
    incr tie_count
  }

  # Rows below, at and above the site
  set rows {{} {} {}}
  foreach cluster [concat $clusters [list [list [list ${group}_tie_high_0 $high_master tie_high]]]] {
    set row [narrowest $rows]
    lset rows $row [concat [lindex $rows $row] $cluster]
  }

  set site_row [expr {[$core yMin] + ($site_y - [$core yMin]) / $row_height * $row_height}]
  set names {}
  set untouched {}
  for {set row 0} {$row < 3} {incr row} {
    set y [expr {$site_row + ($row - 1) * $row_height}]
    set orient [expr {[dict exists $row_orients $y] ? [dict get $row_orients $y] : "R0"}]
    set x [expr {$site_x - [width [lindex $rows $row]] / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    foreach cell [lindex $rows $row] {
      lassign $cell name master kind
      set free [free_x $obstacles $x $y [$master getWidth] $row_height]
      set x [expr {$x + ($free - $x + $site_width - 1) / $site_width * $site_width}]
      if {![in_row $block $x $y [$master getWidth]]} { error "spares: $name runs off its row at [um $x] [um $y]" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend names $name
      if {![string match *flop $kind]} { lappend untouched $inst }
    }
  }

  # Tie nets, clocks
  set tie_nets {}
  foreach cluster $clusters {
    foreach cell $cluster {
      lassign $cell name master kind
      if {$kind ne "tie_low"} continue
      set tie [$block findInst $name]
      set net [new_net $block ${group}_tie_[string range $name [string length ${group}_tie_low_] end]]
      dict set tie_nets $name $net
      lappend untouched $net
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
    }
    for {set position 0} {$position < [llength $cluster]} {incr position} {
      lassign [lindex $cluster $position] name master kind
      if {$kind eq "tie_low"} continue
      set left_tie ""
      set right_tie ""
      for {set step 1} {$step < [llength $cluster]} {incr step} {
        lassign [lindex $cluster [expr {$position - $step}]] other - other_kind
        if {$left_tie eq "" && $position >= $step && $other_kind eq "tie_low"} { set left_tie $other }
        lassign [lindex $cluster [expr {$position + $step}]] other - other_kind
        if {$right_tie eq "" && $other_kind eq "tie_low"} { set right_tie $other }
      }
      foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect [dict get $clock_nets [expr {$kind eq "cfg_flop" ? "cfg_clk" : "sch_clk"}]]
        } elseif {[string match *flop $kind]} {
          $iterm connect [dict get $tie_nets [expr {$pin eq "SI" ? $right_tie : $left_tie}]]
        } else {
          $iterm connect [dict get $tie_nets [expr {$left_tie ne "" ? $left_tie : $right_tie}]]
        }
      }
    }
  }

  # Once connected, since a dont_touch net or cell refuses new connections.
  foreach object $untouched { $object setDoNotTouch 1 }

  puts $report [format "%s  %7.2f %7.2f  %-8s  %2d cells  %s" $group [um $site_x] [um $site_y] \
    [expr {$register ? "register" : "plain"}] [llength $names] [join $names { }]]
  incr created [llength $names]
  incr ties $tie_count
  incr index
}
close $report
global_connect
puts "spares: $index groups, $created cells, $ties tie low cells, $dropped grid sites dropped on memories, halos and pin channels, $moved moved clear of them"
