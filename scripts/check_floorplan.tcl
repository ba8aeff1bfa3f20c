
set failures 0
set report [open $::env(CHECK_REPORT) w]

# On the routed layout only the items that CHECK_ITEMS names are judged, since filler cells take the
# utilisation and the pin channels there.
set judged [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : ""}]

proc result {ok item text} {
  global failures report judged
  if {[llength $judged] && $item ni $judged} {
    set line [format "SKIP %-18s %s (not judged on this layout)" $item $text]
    puts $line
    puts $report $line
    return
  }
  set line [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

proc um {value} { ord::dbu_to_microns $value }

proc box {object} {
  set b [$object getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG CHECK_LIBS CHECK_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      result 0 inputs "$name: cannot read $path"
      close $report
      exit 1
    }
  }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { lappend missing $master }
}
result [expr {![llength $missing]}] libraries "[llength $missing] cell types without Liberty[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach key {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  set index [lsearch $layers $value]
  result [expr {$index >= 0 && $index <= 6}] layers "$key = $value, signals must stay on M1 to M7"
}
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] layers "MAX_ROUTING_LAYER is M7, so M8 and M9 carry power only"
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set high [lmap layer [dict keys $pin_layers] { expr {[lsearch $layers $layer] > 6 ? $layer : [continue]} }]
result [expr {![llength $high]}] layers "signal pins on [join [lsort [dict keys $pin_layers]] {, }]"

# OUTLINE AND UTILISATION
# The core keeps the specification's 1.4:1, long west to east, on whole sites and rows.
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.4) <= 0.02}] outline [format "core %.3f x %.3f um, %.3f:1 west-east" $core_width $core_height $ratio]

# The die must stay within the specification's release 3.0 area limit.
set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
result [expr {$die_area <= 15000.0}] outline [format "die %.3f x %.3f um, %.1f um2, at most 15000" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_area]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Release 3.0 places at 68 % and routes at about 70 %. The window leaves 4 points either side, so that a
# change of netlist or outline shows before routing. Release 2.0.1's larger outline places at 60 %.
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilisation >= 64.0 && $utilisation <= 72.0}] utilisation \
  [format "%.1f %% (%d cells, %.0f um2, memories %.0f um2), 64 to 72 %%" $utilisation $cells $cell_area $macro_area]

# MEMORIES
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend memories $inst }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    result 0 memories "[$inst getName] is of the withdrawn shape fakeregfile_128x64"
  }
}
result [expr {[llength $memories] == 8}] memories "[llength $memories] fakeregfile_64x64 instances"
set north {}
set south {}
foreach inst $memories {
  lassign [box $inst] left bottom right top
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  result [expr {$status in {FIRM FIXED LOCKED COVER}}] memories "$name is $status"
  result [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}] \
    memories "$name inside the core"
  set site [expr {($left - $core_left) / 0.054}]
  result [expr {abs($site - round($site)) < 0.01}] memories [format "%s at x %.3f, on the site grid" $name $left]
  if {$core_top - $top < 0.27} {
    lappend north [list $left $right $name $bottom $top]
    result [expr {$orient in {R0 MY}}] orientation "$name north row, $orient, read data toward the corridor"
  } elseif {$bottom - $core_bottom < 0.27} {
    lappend south [list $left $right $name $bottom $top]
    result [expr {$orient in {MX R180}}] orientation "$name south row, $orient, read data toward the corridor"
  } else {
    result 0 memories "$name is flush with neither the north nor the south core edge"
  }
}
# Facing memories keep at least the 10 um pin channel, which leaves rows of 5.94 um between the 2 um halos.
set gaps {}
foreach row [list north south] {
  set placed [lsort -real -index 0 [set $row]]
  result [expr {[llength $placed] == 4}] memories "[llength $placed] memories in the $row row"
  set row_gaps {}
  foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    lappend row_gaps $gap
    result [expr {$gap >= 9.999}] spacing [format "%s to %s %.2f um, at least 10" [lindex $left 2] [lindex $right 2] $gap]
  }
  dict set gaps $row $row_gaps
}

set north_gaps [dict get $gaps north]
if {[llength $north_gaps] == 3} {
  lassign $north_gaps first middle last
  result [expr {$middle > $first && $middle > $last}] spacing [format "north middle gap %.2f um, wider than %.2f and %.2f" $middle $first $last]
  set placed [lsort -real -index 0 $north]
  set gap_left [lindex $placed 1 1]
  set gap_right [lindex $placed 2 0]
}

# Rows this short are tapped only by the end caps at their ends, so every row segment of a channel must
# hold one.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lassign [box $inst] left bottom right top
    dict lappend taps [format %.3f $bottom] [list $left $right]
  }
}
foreach row [list north south] {
  set placed [lsort -real -index 0 [set $row]]
  if {[llength $placed] != 4} continue
  foreach {left right} $placed {
    set gap_start [lindex $left 1]
    set gap_end [lindex $right 0]
    set segments 0
    set untapped {}
    foreach site_row [$block getRows] {
      lassign [box $site_row] x1 y1 x2 y2
      if {$x1 < $gap_start - 0.01 || $x2 > $gap_end + 0.01} continue
      if {$y2 < [lindex $left 3] - 2.5 || $y1 > [lindex $left 4] + 2.5} continue
      incr segments
      set tapped 0
      set key [format %.3f $y1]
      if {[dict exists $taps $key]} {
        foreach tap [dict get $taps $key] {
          if {[lindex $tap 0] >= $x1 - 0.001 && [lindex $tap 1] <= $x2 + 0.001} { set tapped 1; break }
        }
      }
      if {!$tapped} { lappend untapped [format "y %.2f" $y1] }
    }
    result [expr {$segments > 0 && ![llength $untapped]}] spacing \
      [format "%s to %s channel, %d row segments, %d without a tap%s" [lindex $left 2] [lindex $right 2] \
        $segments [llength $untapped] [expr {[llength $untapped] ? ": [join [lrange $untapped 0 4] {, }]" : ""}]]
  }
}

# KEEP-OUTS
# Every memory's pin edge faces a soft blockage.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set b [$blockage getBBox]
    lappend blockages [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  }
}
foreach inst $memories {
  lassign [box $inst] left bottom right top
  set pin_x [expr {[$inst getOrient] in {R0 MX} ? $left : $right}]
  set covered 0
  foreach area $blockages {
    lassign $area x1 y1 x2 y2
    if {abs($x1 - $pin_x) < 0.1 || abs($x2 - $pin_x) < 0.1} {
      if {$y1 <= $bottom + 0.1 && $y2 >= $top - 0.1} { set covered 1 }
    }
  }
  result $covered keep-outs "[$inst getName] pin edge at x [format %.2f $pin_x] faces a soft blockage"
}
# Global placement leaves some overflow, so a few cells may still lie on a memory until legalisation.
# In the pin channels the end caps alone take about 2 %. At 10 % a channel still has 137 of its 165 um2
# of rows for the hold buffers of the memory inputs, which need up to 58 um2.
set on_memories 0.0
set in_channels 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  lassign [box $inst] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set area [expr {($right - $left) * ($top - $bottom)}]
  foreach memory $memories {
    lassign [box $memory] m_left m_bottom m_right m_top
    if {$x > $m_left - 2 && $x < $m_right + 2 && $y > $m_bottom - 2 && $y < $m_top + 2} {
      set on_memories [expr {$on_memories + $area}]
    }
  }
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set in_channels [expr {$in_channels + $area}]
    }
  }
}
set share [expr {100.0 * $on_memories / $cell_area}]
result [expr {$share <= 3.0}] keep-outs [format "%.0f um2 of cells on the memories and their halos, %.1f %% of the cells, at most 3 %%" $on_memories $share]
set channel_area [tcl::mathop::+ 0.0 {*}[lmap area $blockages { expr {([lindex $area 2] - [lindex $area 0]) * ([lindex $area 3] - [lindex $area 1])} }]]
set share [expr {$channel_area > 0 ? 100.0 * $in_channels / $channel_area : 100.0}]
result [expr {$channel_area > 0 && $share <= 10.0}] keep-outs [format "pin channels %.0f um2, %.1f %% taken by cells, at most 10 %%" $channel_area $share]

# PINS
proc side {bterm} {
  global die_left die_bottom die_right die_top
  lassign [box [lindex [$bterm getBPins] 0]] left bottom right top
  if {$left <= $die_left + 0.01} { return [list west [expr {($bottom + $top) / 2}]] }
  if {$right >= $die_right - 0.01} { return [list east [expr {($bottom + $top) / 2}]] }
  if {$bottom <= $die_bottom + 0.01} { return [list south [expr {($left + $right) / 2}]] }
  if {$top >= $die_top - 0.01} { return [list north [expr {($left + $right) / 2}]] }
  return [list none 0]
}
set expected {
  cpu_req_* west gpu_req_* west dfi_* east col_* east reg_* north cfg_clk north cfg_rst_n north
  sch_clk south sch_rst_n south scan_* south
}
# West and east pins stay between the memory rows, so that no request detours around a memory.
set corridor_bottom [expr {[llength $south] ? [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 4 }]] : $core_bottom}]
set corridor_top [expr {[llength $north] ? [tcl::mathfunc::min {*}[lmap entry $north { lindex $entry 3 }]] : $core_top}]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} { set want $edge; break }
  }
  lassign [side $bterm] edge position
  incr counted
  if {$want eq "" || $edge ne $want} {
    lappend wrong "$name on $edge"
  } elseif {$edge in {west east} && ($position < $corridor_bottom || $position > $corridor_top)} {
    lappend wrong [format "%s at y %.2f, outside the corridor" $name $position]
  } elseif {$edge eq "north" && [info exists gap_left] && ($position < $gap_left || $position > $gap_right)} {
    lappend wrong [format "%s at x %.2f, outside the middle gap" $name $position]
  }
  if {$name eq "sch_clk"} {
    set middle [expr {($die_left + $die_right) / 2}]
    result [expr {$edge eq "south" && abs($position - $middle) < 1.0}] pins [format "sch_clk at x %.2f, middle of the south edge %.2f" $position $middle]
  }
}
result [expr {![llength $wrong]}] pins "$counted signal pins by interface, corridor y [format {%.2f to %.2f} $corridor_bottom $corridor_top][expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {; }]" : ""}]"

# PIN ORDER
# Each edge must hold the committed order, read along the edge as the order is written.
set order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) \
  : [file join [file dirname [info script]] .. flow pin_order.tcl]}]
if {[catch {source $order_file} message] || ![info exists ::pin_order]} {
  result 0 pin_order "cannot read the pin order from $order_file: $message"
} else {
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side $bterm] edge position
    dict lappend placed $edge [list [$bterm getName] $position]
  }
  foreach edge {west east north south} {
    set expected {}
    foreach base [dict get $::pin_order $edge] {
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $base || [string match "$base\\\[*\\\]" [$bterm getName]]} {
          lappend bits [$bterm getName]
        }
      }
      lappend expected {*}[expr {[llength $bits] ? [lsort -dictionary $bits] : [list "($base missing)"]}]
    }
    set members [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
    if {$edge in {west east}} {
      set members [lsort -real -decreasing -index 1 $members]
    } else {
      set members [lsort -real -index 1 $members]
    }
    set found [lmap member $members { lindex $member 0 }]
    set first -1
    for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
      if {[lindex $found $index] ne [lindex $expected $index]} { set first $index; break }
    }
    set text "$edge edge, [llength $found] pins, committed order of [llength $expected]"
    if {$first >= 0} {
      append text ": position $first holds [lindex $found $first], not [lindex $expected $first]"
    }
    result [expr {$first < 0}] pin_order $text
  }
}

# SCAN CHAINS
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [pin_net $driver CLK]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc first_stage {inst} {
  set domain [clock_domain [pin_net $inst CLK]]
  set pending [list [pin_net $inst D]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver isBlock]} continue
      if {[[$driver getMaster] isSequential]} {
        set other [clock_domain [pin_net $driver CLK]]
        if {$other ne "" && $other ne $domain} { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return 0
}

proc launches_across {inst} {
  set domain [clock_domain [pin_net $inst CLK]]
  set pending [list [pin_net $inst QN]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[$load isBlock] || [[$iterm getMTerm] getName] eq "SI"} continue
      if {[[$load getMaster] isSequential]} {
        set other [clock_domain [pin_net $load CLK]]
        if {$other ne "" && $other ne $domain} { return 1 }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return 0
}

# Follow a net through buffers and inverter pairs to the pins that it finally reaches.
proc reached_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inversions]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master kind]} {
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inversions + ($kind in {INV CKINV})}]
        }
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return $loads
}

proc reached_ports {net} {
  set names [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend names {*}[reached_ports [$term getNet]] }
      }
    }
  }
  return $names
}

# Spare flops stay off the chains, with D, SI and SE on a tie low and QN open.
proc tied_low {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} { return 0 }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  expr {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]}
}

set scan_flops {}
set spare_flops 0
set loose_spares {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [string match spare* [$inst getName]]} {
    incr spare_flops
    set output [pin_net $inst QN]
    if {![tied_low $inst D] || ![tied_low $inst SI] || ![tied_low $inst SE] ||
        ($output ne "NULL" && [llength [$output getITerms]] > 1)} {
      lappend loose_spares [$inst getName]
    }
  } elseif {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {![$inst isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
set async [lmap entry $unscanned { expr {[string match *DFFASRHQN* $entry] ? $entry : [continue]} }]
result [expr {[llength $async] == [llength $unscanned] && [llength $unscanned] == 6}] chains \
  "[dict size $scan_flops] scan flops, [llength $unscanned] left out, all asynchronous reset synchroniser flops"
result [expr {![llength $loose_spares]}] chains \
  "$spare_flops spare flops off the chains, [llength $loose_spares] of them not tied low or with QN connected[expr {[llength $loose_spares] ? ": [join [lrange $loose_spares 0 4] {, }]" : ""}]"

set lengths {}
set chain_domains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    result 0 chains "chain $chain has no scan_in or scan_out port, or scan_in drives nothing"
    continue
  }
  set net [$input getNet]
  set order {}
  set broken ""
  while {$broken eq ""} {
    if {"scan_out\[$chain\]" in [reached_ports $net]} break
    set next {}
    foreach entry [reached_loads $net] {
      lassign $entry iterm inversions
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan inputs after [llength $order] flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict get $scan_flops [$inst getName]]} {
      set broken "[$inst getName] is in two chains"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend order $inst
    set net [pin_net $inst QN]
    if {$net eq "NULL"} {
      set broken "[$inst getName] drives nothing"
    }
  }
  if {$broken ne ""} {
    result 0 chains "chain $chain is broken: $broken"
    continue
  }
  set domains [lsort -unique [lmap inst $order { clock_domain [pin_net $inst CLK] }]]
  result [expr {[llength $domains] == 1 && [lindex $domains 0] ne ""}] chains \
    "chain $chain: [llength $order] flops on [join $domains {, }]"
  set last [lindex $order end]
  result [expr {![first_stage $last] && ![launches_across $last]}] chains \
    "chain $chain ends on [$last getName], neither a synchroniser's first stage nor a crossing's launch flop"
  dict lappend lengths [lindex $domains 0] [llength $order]
  dict set chain_domains $chain [lindex $domains 0]
}
set loose [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]
result [expr {![llength $loose]}] chains "[llength $loose] scan flops on no chain"
set all {}
dict for {domain list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  result [expr {$spread <= 1}] chains "$domain: [llength $list] chains of [join [lsort -unique $list] { or }] flops"
  lappend all {*}$list
}
if {[llength $all]} {
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  result [expr {$longest <= 1.5 * $shortest}] chains "longest chain $longest flops, shortest $shortest, within 1.5 times"
}

# Chains take the port indices in order of domain size, so the largest domain starts at chain 0.
set order_ok 1
set previous ""
dict for {chain domain} $chain_domains {
  if {$previous ne "" && $domain ne $previous && [llength [dict get $lengths $domain]] > [llength [dict get $lengths $previous]]} {
    set order_ok 0
  }
  set previous $domain
}
result $order_ok chains "chains by port index: [join [lmap {chain domain} $chain_domains { set domain }] { }]"

# Every scan port has a buffer of its own between the pin and the chain.
set unbuffered {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set pins [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set masters [lsort -unique [lmap iterm $pins { [[$iterm getInst] getMaster] getName }]]
    if {[llength $pins] != 1 || ![string match BUF* [lindex $masters 0]]} { lappend unbuffered $name }
  }
}
result [expr {![llength $unbuffered]}] port_buffers "[llength $unbuffered] scan ports without a buffer of their own[expr {[llength $unbuffered] ? ": [join [lrange $unbuffered 0 7] {, }]" : ""}]"

# SCAN ENABLE TREE
set enable [[$block findBTerm scan_en] getNet]
set enable_loads [reached_loads $enable]
set scan_enables 0
set inverted 0
foreach entry $enable_loads {
  lassign $entry iterm inversions
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr scan_enables
    if {$inversions % 2} { incr inverted }
  }
}
set fanout [llength [lmap iterm [$enable getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
result [expr {$scan_enables == [dict size $scan_flops] && $inverted == 0}] scan_en \
  "$scan_enables of [dict size $scan_flops] scan enables reached from scan_en, $inverted inverted"
result [expr {$fanout <= 64}] scan_en "the scan_en port drives $fanout pins directly, at most 64"

# CONSTRAINTS
# Every endpoint must be constrained, and every object that the SDC names must exist.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
set unmatched [lmap line [split $messages \n] {
  expr {[regexp -nocase {warning|error|not found|no valid objects|no match} $line] ? $line : [continue]}
}]
result [expr {![llength $unmatched]}] constraints "[llength $unmatched] SDC warnings, such as an object that matches nothing[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
set count 0
foreach line [split $unconstrained \n] {
  if {[regexp {unconstrained endpoints} $line]} { regexp {(\d+)} $line -> count }
}
result [expr {$count == 0}] constraints "$count unconstrained endpoints"

# Each chain's ports must be timed against the clock of its flops.
dict for {chain domain} $chain_domains {
  # A new path search frees the paths of the one before, so each is read at once.
  set starts [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay max -group_path_count 1]
  set input_clock [expr {[llength $starts] ? [get_name [get_property [lindex $starts 0] startpoint_clock]] : "none"}]
  set ends [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max -group_path_count 1]
  set output_clock [expr {[llength $ends] ? [get_name [get_property [lindex $ends 0] endpoint_clock]] : "none"}]
  result [expr {$input_clock eq $domain && $output_clock eq $domain}] constraints \
    "chain $chain holds $domain flops, scan_in\[$chain\] timed on $input_clock, scan_out\[$chain\] on $output_clock"
}

# SUPPLIES
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose_supplies }
  }
}
result [expr {$loose_supplies == 0}] supplies "$loose_supplies supply pins on no net"
foreach net {VDD VSS} {
  set found [$block findNet $net]
  result [expr {$found ne "NULL" && [llength [$found getSWires]]}] supplies "$net has grid wires"
  if {$found ne "NULL" && [llength [$found getSWires]]} {
    set status [catch {check_power_grid -floorplanning -net $net} message]
    result [expr {$status == 0}] supplies "$net grid connects every instance[expr {$status ? ": $message" : ""}]"
  }
}

close $report
puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
