set failures 0
set report [open $::env(CHECK_REPORT) w]

proc result {ok item text} {
  global failures report
  set line [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

proc um {value} { ord::dbu_to_microns $value }

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach name {CHECK_LEFS CHECK_DEF} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      result 0 inputs "$name: cannot read $path"
      close $report
      exit 1
    }
  }
}

# PLANNED SITES AND MIXES
# The sites from flow/spares.tcl's report on release 3.0's 142.128 x 101.520 um core.
# A register group lies west of the north middle gap's east edge and north of the corridor's middle.
set sites {
    9.96 14.21   25.40 14.21   63.26 14.21   81.03 14.21  118.88 14.21  134.32 14.21
    9.96 40.47   27.73 40.47   45.49 40.47   63.26 40.47   81.03 40.47   98.79 40.47  116.56 40.47  134.32 40.47
    9.96 63.19   27.73 63.19   45.49 63.19   63.26 63.19   81.03 63.19   98.79 63.19  116.56 63.19  134.32 63.19
    9.96 89.46   25.40 89.46   63.26 89.46   81.03 89.46  118.88 89.46  134.32 89.46
   68.04 95.60   76.24 95.60  134.32 48.04  134.32 55.61
}
set register_right 87.16
set register_bottom 51.83
set register_groups 11
set plain_mix {
  inv INVx1 2  nand2 NAND2x1 2  nor2 NOR2x1 2  xor2 XOR2x2 1  buf BUFx2 1  aoi21 AOI21x1 1  oai21 OAI21x1 1
  aoi22 AOI22x1 1  oai22 OAI22x1 1  ao22 AO22x1 1  flop SDFHx1 2  tie_low TIELOx1 9  tie_high TIEHIx1 1
}
set register_mix [concat $plain_mix {cfg_flop SDFHx1 2  tie_low TIELOx1 11}]
set site_tolerance 4.0
set tie_spares 3       ;# spares on one tie net
set tie_span 5.0       ;# half perimeter of a tie net's pins, um
set tie_top_layer M3
set bound 27.0
set channel_bound 42.0
set cfg_bound 25.0

# DESIGN
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# METAL PATCH
# With CHECK_PATCH (a patch list) and CHECK_PATCH_SPARES (the spares it takes), each used spare must be
# connected as the list says, its unlisted inputs still on its tie net, and every other spare must be as
# before: inputs tied, output open.
set used [dict create]
set moves {}
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  foreach name {CHECK_PATCH CHECK_PATCH_SPARES} {
    if {![file readable $::env($name)]} {
      result 0 inputs "$name: cannot read $::env($name)"
      close $report
      exit 1
    }
  }
  set gate_pins [dict create]
  set list_file [open $::env(CHECK_PATCH)]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      layers {}
      gate {
        set pins {}
        foreach pair [lrange $words 5 end] {
          regexp {^(\w+)=(\S+)$} $pair - pin net
          lappend pins $pin $net
        }
        dict set gate_pins [lindex $words 1] $pins
      }
      move { lappend moves [lrange $words 1 3] }
      default {
        result 0 patch "unreadable line of $::env(CHECK_PATCH): $line"
      }
    }
  }
  close $list_file
  set list_file [open $::env(CHECK_PATCH_SPARES)]
  foreach line [split [read $list_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign [regexp -all -inline {\S+} $line] gate kind spare
    if {![dict exists $gate_pins $gate]} {
      result 0 patch "$gate of $::env(CHECK_PATCH_SPARES) is not in the patch list"
      continue
    }
    dict set used $spare [list $gate $kind [dict get $gate_pins $gate]]
  }
  close $list_file
  if {[dict size $used] != [dict size $gate_pins]} {
    result 0 patch "[dict size $gate_pins] gates in the patch list, [dict size $used] spares in the spare list"
  }

  # Each used spare, pin by pin.
  set wrong {}
  dict for {spare entry} $used {
    lassign $entry gate kind pins
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || $inst eq ""} {
      lappend wrong "$gate: no spare $spare"
      continue
    }
    if {![string match "*[string toupper [string map {nand2 NAND2 nor2 NOR2 ao22 AO22 inv INV xor2 XOR2 buf BUF tiehi TIEHI} $kind]]*" [[$inst getMaster] getName]]} {
      lappend wrong "$gate: $spare is a [[$inst getMaster] getName], not a $kind"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {[dict exists $pins $pin]} {
        if {$net_name ne [dict get $pins $pin]} { lappend wrong "$spare/$pin on $net_name, the list says [dict get $pins $pin]" }
      } elseif {[$iterm isInputSignal] && ![string match "[lindex [split $spare _] 0]_[lindex [split $spare _] 1]_tie_*" $net_name]} {
        lappend wrong "$spare/$pin on $net_name, unlisted and so tied"
      }
    }
  }
  foreach move $moves {
    lassign $move inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    set net [expr {$inst eq "NULL" || $inst eq "" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$found ne $net_name} { lappend wrong "$inst_name/$pin on $found, the list says $net_name" }
  }
  result [expr {![llength $wrong]}] patch "[dict size $used] used spares and [llength $moves] moved pins as the patch\
    list says[expr {[llength $wrong] ? ", not [join [lrange $wrong 0 4] {; }]" : ""}]"
}

# SPARE CELLS BY GROUP
set groups {}
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} continue
  if {![regexp {^(spare_g\d+)_(\w+)_(\d+)$} $name -> group kind number]} {
    lappend stray $name
    continue
  }
  dict lappend groups $group [list $kind $inst]
}
result [expr {![llength $stray]}] names "[llength $stray] spare cells outside the group names[expr {[llength $stray] ? ": [join [lrange $stray 0 4] {, }]" : ""}]"

# Each planned site must hold exactly one group, whose cells all lie near it.
set site_groups {}
set group_site {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [centre [lindex $member 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set nearest ""
  set best 1e9
  foreach {site_x site_y} $sites {
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest "$site_x $site_y"
    }
  }
  set far 0
  foreach member $members {
    lassign [centre [lindex $member 1]] cell_x cell_y
    lassign $nearest site_x site_y
    if {abs($cell_x - $site_x) + abs($cell_y - $site_y) > $site_tolerance} { incr far }
  }
  if {$far} { result 0 sites "$group: $far cells more than $site_tolerance um from its site ($nearest)" }
  dict lappend site_groups $nearest $group
  dict set group_site $group $nearest
}
set empty {}
set shared {}
foreach {site_x site_y} $sites {
  set key "$site_x $site_y"
  if {![dict exists $site_groups $key]} {
    lappend empty "($site_x, $site_y)"
  } elseif {[llength [dict get $site_groups $key]] > 1} {
    lappend shared "($site_x, $site_y): [join [dict get $site_groups $key] {, }]"
  }
}
result [expr {![llength $empty]}] sites "[expr {[llength $sites] / 2 - [llength $empty]}] of [expr {[llength $sites] / 2}] planned sites hold a group[expr {[llength $empty] ? ", none at [join $empty {, }]" : ""}]"
result [expr {![llength $shared]}] sites "[llength $shared] sites with more than one group[expr {[llength $shared] ? ": [join $shared {; }]" : ""}]"

# Each group must hold its mix, the register mix in the register region.
set registers 0
set wrong {}
dict for {group members} $groups {
  lassign [dict get $group_site $group] site_x site_y
  set register [expr {$site_x <= $register_right && $site_y >= $register_bottom}]
  incr registers $register
  set wanted {}
  foreach {kind cell count} [expr {$register ? $register_mix : $plain_mix}] {
    dict set wanted $kind [list ${cell}_ASAP7_75t_L $count]
  }
  set found {}
  foreach member $members {
    lassign $member kind inst
    dict lappend found $kind [[$inst getMaster] getName]
  }
  set errors {}
  dict for {kind entry} $wanted {
    lassign $entry cell count
    set cells [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $cells] != $count || [llength [lsearch -all -not -exact $cells $cell]]} {
      lappend errors "$kind [llength $cells] of $count"
    }
  }
  foreach kind [dict keys $found] {
    if {![dict exists $wanted $kind]} { lappend errors "unplanned $kind" }
  }
  if {[llength $errors]} { lappend wrong "$group: [join $errors {, }]" }
}
result [expr {![llength $wrong]}] mix "[expr {[dict size $groups] - [llength $wrong]}] of [dict size $groups] groups hold their mix[expr {[llength $wrong] ? ", not [join [lrange $wrong 0 3] {; }]" : ""}]"
result [expr {$registers == $register_groups}] mix "$registers register groups, $register_groups planned"

# TIES AND OUTPUTS
# Every spare input must be on a tie net of its own group, driven by one of its tie cells, every output
# but a tie cell's must be open, and every flop's clock must come from its clock port.
proc clock_source {net {through_gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set floating {}
set untied {}
set driven {}
set clocks {}
set inputs 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$others && ![string match tie_* $kind]} { lappend driven $pin }
        continue
      }
      incr inputs
      if {$net eq "NULL"} {
        lappend floating $pin
        continue
      }
      if {[string match *flop $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
        set wanted [expr {$kind eq "cfg_flop" ? "cfg_clk" : "sch_clk"}]
        set source [clock_source $net]
        if {$source ne $wanted} { lappend clocks "$pin on [expr {$source eq "" ? "no clock" : $source}]" }
        continue
      }
      set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
      set tie [lindex $drivers 0]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]]
          || ![string match TIELO* [[$tie getMaster] getName]] || ![string match ${group}_tie_* [$tie getName]]} {
        lappend untied $pin
      }
    }
  }
}
set free_note [expr {[dict size $used] ? " (outside the patch)" : ""}]
result [expr {![llength $floating]}] inputs "[llength $floating] of $inputs spare inputs$free_note floating[expr {[llength $floating] ? ": [join [lrange $floating 0 4] {, }]" : ""}]"
result [expr {![llength $untied]}] inputs "[llength $untied] spare inputs$free_note not on a tie low of their group[expr {[llength $untied] ? ": [join [lrange $untied 0 4] {, }]" : ""}]"
result [expr {![llength $driven]}] outputs "[llength $driven] spare outputs$free_note connected[expr {[llength $driven] ? ": [join [lrange $driven 0 4] {, }]" : ""}]"
result [expr {![llength $clocks]}] clocks "[llength $clocks] spare flops off their clock[expr {[llength $clocks] ? ": [join [lrange $clocks 0 4] {, }]" : ""}]"

# TIE NETS
# Cutting a spare loose routes its tie net again, so a tie net must stay short, serve at most three
# spares and, once routed, use no layer above M3. A DEF without routing is judged on its pins alone.
set top_level [[[[ord::get_db] getTech] findLayer $tie_top_layer] getRoutingLevel]

proc wire_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel] }
  }
  return $top
}

set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr wired_nets }
}
set routed [expr {$wired_nets > $signal_nets / 2}]

set crowded {}
set long {}
set high {}
set unrouted {}
set longest 0.0
set tie_cells 0
set spare_count 0
set short_count 0
set low_count 0
set low_spares {}
set group_lines {}
dict for {group members} $groups {
  set net_state {}
  set group_ties 0
  foreach member $members {
    lassign $member kind inst
    if {![string match tie_* $kind] || $kind eq "tie_high"} continue
    incr group_ties
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} continue
    set loads {}
    set box ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { dict set loads [[$iterm getInst] getName] 1 }
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box left bottom right top
        set box [list [expr {min($left, [$pin xMin])}] [expr {min($bottom, [$pin yMin])}] \
          [expr {max($right, [$pin xMax])}] [expr {max($top, [$pin yMax])}]]
      }
    }
    lassign $box left bottom right top
    set span [expr {[um [expr {$right - $left}]] + [um [expr {$top - $bottom}]]}]
    if {$span > $longest} { set longest $span }
    set short [expr {[dict size $loads] <= $tie_spares && $span <= $tie_span}]
    if {[dict size $loads] > $tie_spares} { lappend crowded "[$inst getName] ([dict size $loads])" }
    if {$span > $tie_span} { lappend long [format "%s (%.1f um)" [$net getName] $span] }
    set top [wire_top $net]
    set low [expr {$top > 0 && $top <= $top_level}]
    if {$top > $top_level} { lappend high "[$net getName] (M$top)" }
    if {$routed && !$top} { lappend unrouted [$net getName] }
    dict set net_state [$net getName] [list $short $low]
  }

  # Spares by their tie nets; a tie high has none.
  set spares 0
  set short 0
  set low 0
  foreach member $members {
    lassign $member kind inst
    if {[string match tie_* $kind] && $kind ne "tie_high"} continue
    if {[dict exists $used [$inst getName]]} continue
    set state {1 1}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[dict exists $net_state $name]} {
        lassign [dict get $net_state $name] net_short net_low
        set state [list [expr {[lindex $state 0] && $net_short}] [expr {[lindex $state 1] && $net_low}]]
      } else {
        set state {0 0}
      }
    }
    incr spares
    incr short [lindex $state 0]
    incr low [lindex $state 1]
    if {[lindex $state 1]} { dict lappend low_spares $group $kind }
  }
  incr tie_cells $group_ties
  incr spare_count $spares
  incr short_count $short
  incr low_count $low
  set layers [expr {$routed ? "$low on M2 and M3" : "layers not routed"}]
  lappend group_lines [format "ties     %-9s %2d tie low cells, %2d spares: %2d on short tie nets, %s" \
    $group $group_ties $spares $short $layers]
}
foreach line [lsort $group_lines] {
  puts $line
  puts $report $line
}
result [expr {![llength $crowded]}] ties "[llength $crowded] of $tie_cells tie low cells with more than $tie_spares spares[expr {[llength $crowded] ? ": [join [lrange $crowded 0 4] {, }]" : ""}]"
result [expr {![llength $long]}] ties [format "%d tie nets over %.1f um, longest %.1f um%s" [llength $long] $tie_span $longest \
  [expr {[llength $long] ? ": [join [lrange $long 0 4] {, }]" : ""}]]
set high_note "[llength $high] tie nets above $tie_top_layer[expr {[llength $high] ? ": [join [lrange $high 0 4] {, }]" : ""}]"
if {$routed} {
  result [expr {![llength $high] && ![llength $unrouted]}] layers "$low_count of $spare_count spares$free_note on tie nets\
    within M2 and M3, $high_note, [llength $unrouted] unrouted[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 4] {, }]" : ""}]"
} elseif {[llength $high]} {
  result 0 layers "$high_note in a DEF without routing"
}
set line "spares: $short_count of $spare_count spares$free_note on short tie nets, [expr {$routed ? "$low_count on M2 and M3" : "tie net layers not judged, the DEF is not routed"}]"
puts $line
puts $report $line

# DISTANCES
# From every standard cell to the nearest spare of each kind, Manhattan between centres; tie low cells
# are no kind of their own. Cells in a pin channel (the soft blockages) or on a memory and its halo have
# a bound of their own; after global placement some still lie on a memory until legalisation.
set kinds {}
set kinds_left {}
set left_by_group {}
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if {[string match tie_* $kind] && $kind ne "tie_high"} continue
    dict lappend kinds $kind [centre $inst]
    if {![dict exists $used [$inst getName]]} {
      dict lappend kinds_left $kind [centre $inst]
      dict lappend left_by_group $group $kind
    }
  }
}
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channels [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
result [expr {[llength $channels] == 4}] channels "[llength $channels] pin channel blockages, 4 planned"
set halo 2.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend channels [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

proc nearest {points x y} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

proc beside_memory {channels x y} {
  foreach box $channels {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

set cells {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [string match spare* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  lassign [centre $inst] x y
  lappend cells [list $x $y [beside_memory $channels $x $y] [$inst getName]]
  if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_source [$clock getNet] 1] eq "cfg_clk"} { lappend cfg_flops [list $x $y [$inst getName]] }
  }
}
foreach kind [lsort [dict keys $kinds]] {
  set points [dict get $kinds $kind]
  if {$kind eq "cfg_flop"} {
    set worst 0.0
    set where ""
    foreach cell $cfg_flops {
      lassign $cell x y name
      set distance [nearest $points $x $y]
      if {$distance > $worst} { set worst $distance; set where $name }
    }
    result [expr {$worst <= $cfg_bound}] distance [format "%-9s %3d spares, from %4d cfg_clk flops at most %5.1f um (bound %.0f), %s" \
      $kind [llength $points] [llength $cfg_flops] $worst $cfg_bound $where]
    continue
  }
  set worst {0.0 0.0}
  set where {"" ""}
  foreach cell $cells {
    lassign $cell x y channel name
    set distance [nearest $points $x $y]
    if {$distance > [lindex $worst $channel]} {
      lset worst $channel $distance
      lset where $channel $name
    }
  }
  result [expr {[lindex $worst 0] <= $bound && [lindex $worst 1] <= $channel_bound}] distance \
    [format "%-9s %3d spares, at most %5.1f um, %5.1f beside the memories (bound %.0f and %.0f), %s" \
      $kind [llength $points] [lindex $worst 0] [lindex $worst 1] $bound $channel_bound [lindex $where 0]]
}
if {![llength $cfg_flops]} { result 0 distance "no cfg_clk flop found" }

# SPARES LEFT
# After a metal change: what is left by kind and group, and the distances over the spares left alone.
# These are figures for the next change; the bounds above judge the spares as placed.
if {[dict size $used]} {
  foreach kind [lsort [dict keys $kinds]] {
    set all [llength [dict get $kinds $kind]]
    set left [expr {[dict exists $kinds_left $kind] ? [llength [dict get $kinds_left $kind]] : 0}]
    set worst 0.0
    set where ""
    if {$left} {
      set points [dict get $kinds_left $kind]
      set population [expr {$kind eq "cfg_flop" ? $cfg_flops : $cells}]
      foreach cell $population {
        lassign $cell x y
        if {$kind ne "cfg_flop" && [lindex $cell 2]} continue
        set distance [nearest $points $x $y]
        if {$distance > $worst} { set worst $distance; set where [lindex $cell end] }
      }
    }
    set line [format "left     %-9s %3d of %3d, at most %5.1f um from a cell%s (bound as placed %.0f), %s" $kind $left $all \
      $worst [expr {$kind eq "cfg_flop" ? " of cfg_clk" : " outside the memory rows"}] \
      [expr {$kind eq "cfg_flop" ? $cfg_bound : $bound}] $where]
    puts $line
    puts $report $line
  }
  foreach group [lsort [dict keys $groups]] {
    set have {}
    foreach kind [lsort -unique [dict get $left_by_group $group]] {
      lappend have "$kind [llength [lsearch -all -exact [dict get $left_by_group $group] $kind]]"
    }
    set taken [llength [lmap spare [dict keys $used] { expr {[string match ${group}_* $spare] ? $spare : [continue]} }]]
    set low [expr {[dict exists $low_spares $group] ? [llength [dict get $low_spares $group]] : 0}]
    set line [format "left     %-9s %2d taken; %s; %s" $group $taken [join $have {, }] \
      [expr {$routed ? "$low on M2 and M3" : "layers not routed"}]]
    puts $line
    puts $report $line
  }
}
foreach kind {inv nand2 nor2 xor2 buf aoi21 oai21 aoi22 oai22 ao22 flop cfg_flop tie_high} {
  if {![dict exists $kinds $kind]} { result 0 distance "no spare $kind" }
}

# SUMMARY
set area 0.0
set count 0
dict for {group members} $groups {
  foreach member $members {
    set master [[lindex $member 1] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
}
set placed [llength $cells]
puts $report [format "spares: %d groups, %d cells, %.1f um2; %d other standard cells" [dict size $groups] $count $area $placed]
puts [format "spares: %d groups, %d cells, %.1f um2; %d other standard cells" [dict size $groups] $count $area $placed]
close $report
puts "check_spares: $failures failed"
exit [expr {$failures ? 1 : 0}]
