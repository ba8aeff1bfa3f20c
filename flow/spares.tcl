# SPARE CELLS
# Gates, tie cells and tie nets are dont_touch. The flops are not, because the tree builder stops on a
# dont_touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# GROUP MIX
# Each entry: kind, cell, count, tie net of the inputs.
set mix {
  inv    INVx1_ASAP7_75t_L   2 logic
  nand2  NAND2x1_ASAP7_75t_L 2 logic
  nor2   NOR2x1_ASAP7_75t_L  2 logic
  xor2   XOR2x2_ASAP7_75t_L  1 logic
  buf    BUFx2_ASAP7_75t_L   1 logic
  aoi21  AOI21x1_ASAP7_75t_L 1 complex
  oai21  OAI21x1_ASAP7_75t_L 1 complex
  aoi22  AOI22x1_ASAP7_75t_L 1 complex
  oai22  OAI22x1_ASAP7_75t_L 1 complex
  ao22   AO22x1_ASAP7_75t_L  1 complex
  flop   SDFHx1_ASAP7_75t_L  2 flop
}
set register_mix {
  cfg_flop SDFHx1_ASAP7_75t_L 2 cfg_flop
}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

# SITES
# Eight columns over the core. Rows: one in each memory row, and three that split the corridor into equal
# bands, which keeps the groups out of the corridor's edges, where the nets into the memory rows converge.
# Sites on a memory, its halo or a pin channel are dropped. Four more stand where the likely changes sit:
# the register port in the north middle gap and the DFI pins.
set columns 8
set row_heights {11.88 37.75 55.05 72.35 98.28}
set halo [dbu 2.0]
set added {{72.5 102.0} {80.7 102.0} {140.0 46.4} {140.0 63.7}}
set register_region {0.0 70.0 90.0 1000.0}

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

proc kept_out {keepouts x y} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set sites {}
set dropped 0
foreach row_y $row_heights {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [dbu $row_y]
    if {[kept_out $keepouts $x $y]} {
      incr dropped
      continue
    }
    lappend sites [list $x $y]
  }
}
foreach site $added {
  lassign $site x y
  if {[kept_out $keepouts [dbu $x] [dbu $y]]} {
    error "spares: the added site $x $y lies on a memory, a halo or a pin channel"
  }
  lappend sites [list [dbu $x] [dbu $y]]
}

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
# The cells of a group are laid out in three rows from the site, and legalised later with the rest.
set row_height [[$db findMaster $tie_low] getHeight]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set created 0
set index 0
foreach site $sites {
  lassign $site site_x site_y
  set group [format "spare_g%02d" $index]
  lassign $register_region left bottom right top
  set register [expr {[um $site_x] <= $right && [um $site_y] >= $bottom}]
  set entries $mix
  if {$register} { lappend entries {*}$register_mix }

  set cells {}
  foreach {kind cell count tie} $entries {
    for {set number 0} {$number < $count} {incr number} { lappend cells $kind $cell $tie }
  }
  foreach tie [lsort -unique [lmap {kind cell tie} $cells { set tie }]] {
    lappend cells tie_$tie $tie_low ""
  }
  lappend cells tie_high $tie_high ""

  set offsets {0 0 0}
  set slot 0
  set names {}
  set tie_nets {}
  set pending {}
  set untouched {}
  foreach {kind cell tie} $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set name "${group}_${kind}_[llength [lsearch -all $names ${group}_${kind}_*]]"
    set inst [odb::dbInst_create $block $master $name]
    lappend names $name

    set row [expr {$slot % 3}]
    set x [expr {$site_x - [dbu 2.0] + [lindex $offsets $row]}]
    set y [expr {$site_y + ($row - 1) * $row_height - $row_height / 2}]
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot

    if {$kind eq "tie_high"} {
      lappend untouched $inst
      continue
    }
    if {[string match tie_* $kind]} {
      set net [new_net $block "${group}_tie_[string range $kind 4 end]"]
      dict set tie_nets [string range $kind 4 end] $net
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      lappend untouched $inst $net
      continue
    }
    dict lappend pending $tie $inst
    if {![string match *flop $kind]} { lappend untouched $inst }
  }

  # Inputs to the tie nets, flops' clocks to their clock nets.
  dict for {tie insts} $pending {
    set net [dict get $tie_nets $tie]
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets [expr {$tie eq "cfg_flop" ? "cfg_clk" : "sch_clk"}]]
        } else {
          $iterm connect $net
        }
      }
    }
  }

  # Once connected, since a dont_touch net or cell refuses new connections.
  foreach object $untouched { $object setDoNotTouch 1 }

  puts $report [format "%s  %7.2f %7.2f  %-8s  %2d cells  %s" $group [um $site_x] [um $site_y] \
    [expr {$register ? "register" : "plain"}] [llength $names] [join $names { }]]
  incr created [llength $names]
  incr index
}
close $report
global_connect
puts "spares: $index groups, $created cells, $dropped grid sites dropped on memories, halos and pin channels"
