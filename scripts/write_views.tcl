proc fail {message} {
  puts stderr "write_views: $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
}

proc readable {paths} {
  foreach path $paths {
    if {![file readable $path]} { fail "cannot read $path" }
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

need VIEW_STEP VIEW_OUT VIEW_TOP
set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)
set top $::env(VIEW_TOP)
set steps {abstract lef extract reference model slack summary arcs arcs_summary}
if {$step ni $steps} { fail "VIEW_STEP is $step, not one of [join $steps {, }]" }
file mkdir $out [file join $out logs]

# Every check of a timing view reads the netlist and one corner's parasitics alone.
proc read_netlist {} {
  need VIEW_NETLIST VIEW_LIBS VIEW_SPEF
  readable [concat $::env(VIEW_NETLIST) $::env(VIEW_LIBS) $::env(VIEW_SPEF)]
  # In openroad the helper knows the memories from their LEF and leaves them out of the mean, as at sign-off.
  if {[info exists ::env(VIEW_LEFS)]} {
    readable $::env(VIEW_LEFS)
    foreach lef $::env(VIEW_LEFS) { read_lef $lef }
  }
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
  read_spef $::env(VIEW_SPEF)
}

# The worst of the paths found, which come one a path group.
proc worst_path {options} {
  set worst ""
  foreach path [find_timing_paths {*}$options -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc worst_slack {side {clock ""}} {
  set options [list -path_delay $side]
  if {$clock ne ""} { lappend options -to [get_clocks $clock] }
  set path [worst_path $options]
  if {$path eq ""} { return "" }
  return [format %.2f [get_property $path slack]]
}

# The worst path from the inputs or to the outputs that the clock captures, or "" where none.
proc port_slack {side direction clock} {
  if {$direction eq "in"} {
    set path [worst_path [list -path_delay $side -from [all_inputs] -to [get_clocks $clock]]]
  } else {
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1] {
      if {[get_name [get_property $candidate endpoint_clock]] ne $clock} continue
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
  }
  if {$path eq ""} { return "" }
  return [format %.2f [get_property $path slack]]
}

# ABSTRACT AND PIN ORDER
if {$step eq "abstract"} {
  need VIEW_DB
  readable $::env(VIEW_DB)
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $top} { fail "$::env(VIEW_DB) holds no block $top" }
  set lef [file join $out $top.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The supply pins are the only shapes on their layers, and an obstruction there would keep the chip
  # grid from joining them, so those layers are taken out of OBS.
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { dict set supply_layers [[$shape getTechLayer] getName] 1 }
    }
  }
  set kept {}
  set in_obs 0
  set dropping 0
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set dropping 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [dict exists $supply_layers $layer]
    }
    if {!$dropping} { lappend kept $line }
  }
  write_text $lef [join $kept \n]
  puts "write_views: abstract without obstructions on the supply layers [join [lsort [dict keys $supply_layers]] {, }]"

  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        fail "pin [$bterm getName] is not on the die edge"
      }
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      lappend pins [list $edge [$bterm getName] [$bterm getIoType] $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }

  # West and east run from north to south, north and south from west to east.
  set order [open [file join $out $top.pin_order.txt] w]
  puts $order [format "%-6s %5s  %-22s %-6s %-5s %10s %10s" edge index pin dir layer x_um y_um]
  foreach edge {west east north south} {
    set members [lmap pin $pins { expr {[lindex $pin 0] eq $edge ? $pin : [continue]} }]
    if {$edge in {west east}} {
      set members [lsort -real -decreasing -index 5 $members]
    } else {
      set members [lsort -real -index 4 $members]
    }
    set index 0
    foreach pin $members {
      lassign $pin edge name direction layer x y
      puts $order [format "%-6s %5d  %-22s %-6s %-5s %10.3f %10.3f" $edge $index $name [string tolower $direction] $layer $x $y]
      incr index
    }
    puts "write_views: $edge edge, [llength $members] pins"
  }
  close $order
  exit 0
}

# ABSTRACT AGAINST THE ROUTED DEF
# Read beside the technology LEF alone, then compared with the routed DEF read with the cell views.
if {$step eq "lef"} {
  need VIEW_TECH_LEF VIEW_CELL_LEFS VIEW_DEF VIEW_PIN_ORDER
  set lef [file join $out $top.lef]
  readable [concat $::env(VIEW_TECH_LEF) $::env(VIEW_CELL_LEFS) $::env(VIEW_DEF) $::env(VIEW_PIN_ORDER) $lef]
  read_lef $::env(VIEW_TECH_LEF)
  if {[catch {read_lef $lef} message]} { fail "$lef does not read beside the technology LEF: $message" }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { fail "$lef holds no macro $top" }
  foreach cell_lef $::env(VIEW_CELL_LEFS) { read_lef $cell_lef }
  read_def $::env(VIEW_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set failures {}

  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  set outline [format "%.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  if {$size ne $outline || [$die xMin] != 0 || [$die yMin] != 0} {
    lappend failures "size $size, the routed die $outline from ([$die xMin], [$die yMin])"
  }

  # Pins: the same shapes on the same layers, and every signal pin on the edge and layer of the pin order.
  source $::env(VIEW_PIN_ORDER)
  set width [$master getWidth]
  set height [$master getHeight]
  set compared 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend failures "$name has no pin in the abstract"; continue }
    set routed [lsort [lmap shape [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
      list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }]]
    set abstract [lsort [lmap shape [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
      list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }]]
    if {$routed ne $abstract} { lappend failures "$name: [llength $abstract] shapes in the abstract differ from the [llength $routed] routed" }
    incr compared
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $abstract { lindex $shape 0 }]]
      if {$layers ne {M8 M9}} { lappend failures "$name is on [join $layers {, }], not M8 and M9" }
      if {[$mterm getSigType] ne [$bterm getSigType]} { lappend failures "$name is [$mterm getSigType] in the abstract" }
      continue
    }
    set edge ""
    dict for {side bases} $::pin_order {
      foreach base $bases {
        if {$name eq $base || [string match "$base\\\[*\\\]" $name]} { set edge $side }
      }
    }
    foreach shape $abstract {
      lassign $shape layer x1 y1 x2 y2
      set at [expr {$x1 <= 0 ? "west" : $x2 >= $width ? "east" : $y2 >= $height ? "north" : $y1 <= 0 ? "south" : "inside"}]
      if {$at ne $edge || $layer ne [dict get $::pin_layers $edge]} {
        lappend failures "$name is on $layer at the $at edge, the pin order puts it on [dict get $::pin_layers $edge] at the $edge edge"
      }
    }
  }
  set extra [lmap mterm [$master getMTerms] { expr {[$block findBTerm [$mterm getName]] eq "NULL" ? [$mterm getName] : [continue]} }]
  if {[llength $extra]} { lappend failures "pins in the abstract only: [join [lrange $extra 0 4] {, }]" }

  # Obstructions on every routing layer below the supply layers, none on those.
  set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set lowest [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
  set below {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} { lappend below [$layer getName] }
  }
  set missing [lmap layer $below { expr {$layer in $obstructed ? [continue] : $layer} }]
  if {[llength $missing]} { lappend failures "no obstruction on [join $missing {, }]" }
  set blocked [lmap layer {M8 M9} { expr {$layer in $obstructed ? $layer : [continue]} }]
  if {[llength $blocked]} { lappend failures "obstructions on the supply layers [join $blocked {, }]" }

  if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts stderr "write_views: $failure" }
    fail "the abstract differs from the routed DEF in [llength $failures] items"
  }
  puts "write_views: abstract $size as routed, $compared pins with the routed shapes and layers,\
obstructions on [join $below {, }], supply pins on M8 and M9"
  exit 0
}

# HAND-OFF CONSTRAINTS
# The source constraints take, at each corner alone, the register nearest the mean arrival of the clock's
# registers, and count every -max port delay from its late arrival and every -min one from its early
# arrival. Registers with the same mean differ in these by a few ps, so no one register stands for the
# source's three in both: the hand-off SDC of each corner names that corner's own register. The spread
# of single registers against all three is printed for the record.
if {$step eq "reference"} {
  need VIEW_SDC VIEW_NAME VIEW_CORNERS VIEW_COMMIT
  set mode $::env(VIEW_NAME)
  set corners $::env(VIEW_CORNERS)
  foreach corner $corners {
    set path [file join $out logs arrivals_${mode}_${corner}_source.txt]
    readable [list $::env(VIEW_SDC) $path]
    set arrivals($corner) [string trim [read_text $path]]
  }

  set first [lindex $corners 0]
  foreach clock [dict keys $arrivals($first)] {
    set offsets {}
    dict for {name times} [dict get $arrivals($first) $clock registers] {
      if {[string match spare* $name]} continue
      set off 0.0
      foreach corner $corners {
        if {![dict exists $arrivals($corner) $clock registers $name]} { set off ""; break }
        lassign [dict get $arrivals($corner) $clock registers $name] early late
        lassign [dict get $arrivals($corner) $clock reference] target target_early target_late
        set off [expr {max($off, abs($early - $target_early), abs($late - $target_late))}]
      }
      if {$off ne ""} { lappend offsets $off }
    }
    set spread [lmap limit {0.25 0.5 1.0 2.0} {
      set count 0
      foreach off $offsets { if {$off <= $limit} { incr count } }
      string cat "$count within $limit ps"
    }]
    puts [format "write_views: %s, one register for every corner: nearest %.2f ps off the source's references, %s of %d" \
      $clock [tcl::mathfunc::min {*}$offsets] [join $spread {, }] [llength $offsets]]
  }

  source [file join [file dirname [info script]] handoff_sdc.tcl]
  foreach corner $corners {
    set references {}
    dict for {clock record} $arrivals($corner) {
      set name [lindex [dict get $record reference] 0]
      if {[string match spare* $name]} { fail "the $clock reference of $mode at $corner is a spare flop, $name" }
      if {![dict exists $record registers $name]} { fail "the $clock reference of $mode at $corner has no recorded arrival" }
      lassign [dict get $record registers $name] early late ungated
      set kind [expr {$ungated ? "ungated" : "behind a clock gate"}]
      dict set references $clock [list pin $name latency [list $corner [list $early $late]] kind $kind]
      puts [format "write_views: %s %s reference %s, %s, %.2f to %.2f ps" $corner $clock $name $kind $early $late]
    }
    set target [file join $out ${top}_${mode}_$corner.sdc]
    set header [list "# The $mode mode of $top at $corner, written by scripts/write_views.tcl from [file tail $::env(VIEW_SDC)]" \
      "# on the routed database, commit $::env(VIEW_COMMIT). It reads alone, with the netlist and its parasitics."]
    if {[catch {handoff::write $::env(VIEW_SDC) $target $references $header} message]} { fail $message }
    puts "write_views: [file tail $target], [file size $target] bytes"
  }
  exit 0
}

# Registers that the clock reaches from its port through buffers and inverters alone.
proc ungated_clock_pins {clock} {
  set ungated {}
  set nets [get_nets [get_full_name [get_property [get_clocks $clock] sources]]]
  while {[llength $nets]} {
    set outputs {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        dict set ungated [get_full_name $load] 1
      }
    }
    set nets [expr {[llength $outputs] ? [get_nets -of_objects $outputs] : {}}]
  }
  return $ungated
}

# The reference that the source constraints give each clock, and the arrival, early and late, of every register that
# the clock reaches with a rising edge in this session.
proc record_arrivals {path} {
  set record {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set words [budget_reference $clock]
    if {[llength $words] != 4} { fail "the source constraints give no reference pin for $clock: $words" }
    set pin [lindex $words 3]
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      fail "the source constraints count the $clock port budgets from a spare flop, [get_full_name $pin]"
    }
    set reference [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    set ungated [ungated_clock_pins $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeregfile* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} continue
      set name [get_full_name $pin]
      dict set registers $name [list $early $late [dict exists $ungated $name]]
    }
    puts [format "write_views: %s source reference %s, %.2f to %.2f ps, mean of the registers %.2f ps, %d registers with a rising edge" \
      $clock {*}$reference [mean_clock_arrival $clock] [dict size $registers]]
    dict set record $clock [list reference $reference registers $registers]
  }
  write_text $path "$record\n"
}

# Register clock pins that see a rising edge of a clock. A pin that sees none, or only a falling edge
# through a clock gate, is left untimed by the whole session.
proc clocked_registers {} {
  set record {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] { dict set record $clock {flops 0 memories 0} }
  set unclocked {}
  # all_registers gives one clock pin of each memory, so the memories' clock pins are taken from the cells.
  set memories [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
  set pins [get_pins -quiet -of_objects $memories -filter "is_clock == 1"]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set kind [expr {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] ? "memories" : "flops"}]
    foreach clock $clocks { dict with record $clock { incr $kind } }
  }
  puts "write_views: $::env(VIEW_NAME) register clock pins with a rising clock edge: $record"
  dict set record unclocked [llength $unclocked]
  if {[llength $unclocked]} {
    foreach pin [lrange $unclocked 0 4] { puts "write_views: no rising clock edge at $pin" }
    fail "[llength $unclocked] register clock pins see no rising clock edge in $::env(VIEW_NAME)"
  }
  return $record
}

# SLACK OF ONE MODE AND CORNER
# The source constraints need the helper and the tree's arrivals; the hand-off ones must read alone.
if {$step eq "slack"} {
  need VIEW_SDC VIEW_NAME
  readable $::env(VIEW_SDC)
  set helper [expr {[info exists ::env(VIEW_HELPER)] && $::env(VIEW_HELPER)}]
  if {!$helper && [regexp -line {^\s*source\M.*$} [read_text $::env(VIEW_SDC)] line]} {
    fail "$::env(VIEW_SDC) sources another file: $line"
  }
  read_netlist
  if {$helper} { set ::clock_tree_built 1 }
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} { fail "$::env(VIEW_SDC) does not read: $message" }

  # Bad cases: the helper made to pick a spare flop, with and without the constraints' own guard.
  if {$helper && [info exists ::env(VIEW_SPARE_CASE)]} {
    rename at_mean_arrival {}
    proc at_mean_arrival {clock} {
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} { return [list -clock $clock -reference_pin $pin] }
      }
      fail "no spare flop on $clock"
    }
    if {$::env(VIEW_SPARE_CASE) eq "unguarded"} {
      rename budget_reference {}
      proc budget_reference {clock} { at_mean_arrival $clock }
    }
  }
  write_text [file join $out logs clocked_$::env(VIEW_NAME).txt] "[clocked_registers]\n"
  if {$helper} { record_arrivals [file join $out logs arrivals_$::env(VIEW_NAME).txt] }

  # Port paths get figures of their own, because a register path is the worst at most corners and
  # would hide a difference in the port budgets.
  set figures [list setup [worst_slack max] hold [worst_slack min]]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lappend figures setup_$clock [worst_slack max $clock] hold_$clock [worst_slack min $clock]
    foreach direction {in out} {
      lappend figures setup_${direction}_$clock [port_slack max $direction $clock] \
        hold_${direction}_$clock [port_slack min $direction $clock]
    }
  }
  write_text [file join $out logs slack_$::env(VIEW_NAME).txt] "$figures\n"
  puts "write_views: $::env(VIEW_NAME) $figures"
  exit 0
}

# SLACK TABLE
if {$step eq "summary"} {
  need VIEW_MODES VIEW_CHECK_CORNERS VIEW_TOLERANCE
  set tolerance $::env(VIEW_TOLERANCE)
  puts [format "views: hand-off SDC against the source constraints, worst slack in ps, tolerance %.1f ps" $tolerance]
  puts [format "  %-8s %-6s %12s %12s %12s %12s" mode corner "setup source" "hand-off" "hold source" "hand-off"]
  set differences {}
  foreach mode $::env(VIEW_MODES) {
    foreach corner $::env(VIEW_CHECK_CORNERS) {
      set name ${mode}_$corner
      foreach kind {source handoff} {
        set path [file join $out logs slack_${name}_$kind.txt]
        if {![file readable $path]} { fail "no slack figures for $mode at $corner ($kind)" }
        set figures($kind) [string trim [read_text $path]]
      }
      set largest {0.0 -}
      dict for {key value} $figures(source) {
        set other [expr {[dict exists $figures(handoff) $key] ? [dict get $figures(handoff) $key] : "missing"}]
        if {$value eq "" && $other eq ""} continue
        if {![string is double -strict $value] || ![string is double -strict $other] || abs($value - $other) > $tolerance} {
          lappend differences "$mode $corner $key: source $value, hand-off $other"
        } elseif {abs($value - $other) > [lindex $largest 0]} {
          set largest [list [expr {abs($value - $other)}] $key]
        }
      }
      set note [expr {[lindex $largest 0] > 0 ? [format "largest difference %.2f ps (%s)" {*}$largest] : "every figure equal"}]
      puts [format "  %-8s %-6s %12s %12s %12s %12s   %s" $mode $corner [dict get $figures(source) setup] \
        [dict get $figures(handoff) setup] [dict get $figures(source) hold] [dict get $figures(handoff) hold] $note]
    }
  }

  # Registers clocked in each session, beside the clock sinks of sign-off's own run where one lies in VIEW_SIGNOFF.
  puts "views: register clock pins with a rising clock edge (flops, memories), and sign-off's clock sinks"
  puts [format "  %-8s %-6s %-8s %16s %16s %10s" mode corner clock source hand-off sign-off]
  foreach mode $::env(VIEW_MODES) {
    foreach corner $::env(VIEW_CHECK_CORNERS) {
      foreach kind {source handoff} {
        set path [file join $out logs clocked_${mode}_${corner}_$kind.txt]
        if {![file readable $path]} { fail "no register count for $mode at $corner ($kind)" }
        set clocked($kind) [string trim [read_text $path]]
      }
      set sinks {}
      set report [file join [expr {[info exists ::env(VIEW_SIGNOFF)] ? $::env(VIEW_SIGNOFF) : ""}] $mode $corner sta.tsv]
      if {[info exists ::env(VIEW_SIGNOFF)] && [file readable $report]} {
        foreach line [split [read_text $report] \n] {
          if {[lindex [split $line \t] 0] eq "sink"} { dict incr sinks [lindex [split $line \t] 1] }
        }
      }
      foreach clock [dict keys [dict remove $clocked(source) unclocked]] {
        set counts {}
        foreach kind {source handoff} {
          if {![dict exists $clocked($kind) $clock]} { fail "$mode $corner: $kind session has no count for $clock" }
          lappend counts [format "%d, %d" [dict get $clocked($kind) $clock flops] [dict get $clocked($kind) $clock memories]]
        }
        set signoff [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : "no run"}]
        puts [format "  %-8s %-6s %-8s %16s %16s %10s" $mode $corner $clock {*}$counts $signoff]
        if {[lindex $counts 0] ne [lindex $counts 1]} { lappend differences "$mode $corner $clock: the two sessions clock different registers" }
        if {$signoff ne "no run" && [dict get $clocked(source) $clock flops] != $signoff} {
          lappend differences "$mode $corner $clock: [dict get $clocked(source) $clock flops] flops clocked, sign-off lists $signoff sinks"
        }
      }
    }
  }

  if {[llength $differences]} {
    foreach difference $differences { puts "views: $difference" }
    fail "[llength $differences] figures of the hand-off SDC differ from the source by more than $tolerance ps or in the registers clocked"
  }
  puts "views: every mode, corner and capture clock within $tolerance ps"
  exit 0
}

# PARASITICS OF ONE CORNER
# ASAP7 has one set of extraction rules, so every corner's SPEF holds the same parasitics.
if {$step eq "extract"} {
  need VIEW_DB VIEW_NAME VIEW_RULES
  readable [list $::env(VIEW_DB) $::env(VIEW_RULES)]
  read_db $::env(VIEW_DB)
  set corner $::env(VIEW_NAME)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef [file join $out ${top}_$corner.spef]
  puts "write_views: ${top}_$corner.spef, [file size [file join $out ${top}_$corner.spef]] bytes"
  exit 0
}

# TIMING MODEL OF ONE CORNER
if {$step eq "model"} {
  need VIEW_DB VIEW_LIBS VIEW_SDC VIEW_NAME VIEW_SPEF
  readable $::env(VIEW_SDC)

  # The clock port's driving cell would be counted into every arc of the timing model.
  if {[regexp -line {^\s*set_driving_cell\M.*$} [read_text $::env(VIEW_SDC)] line]} {
    fail "$::env(VIEW_SDC) sets a driving cell, which would enter every arc of the model: $line"
  }

  readable [concat $::env(VIEW_DB) $::env(VIEW_LIBS) $::env(VIEW_SPEF)]
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $top} { fail "$::env(VIEW_DB) holds no block $top" }
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)

  # Only this corner's libraries are loaded. With several, the fast model took the slow clock-to-output.
  if {[llength [sta::scenes]] != 1} { fail "[llength [sta::scenes]] timing corners are loaded, not one" }

  # The model carries the block's own tree, so the source latency is left to the level above.
  set corner $::env(VIEW_NAME)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner [file join $out ${top}_$corner.lib]

  set text [read_text [file join $out ${top}_$corner.lib]]
  set arcs [regexp -all {\mtiming\s*\(} $text]
  if {![regexp "cell\\s*\\(\"?$top\"?\\)" $text] || $arcs == 0} {
    fail "the $corner model has no cell $top with timing arcs"
  }
  puts "write_views: $corner model with $arcs arcs"
  exit 0
}

# PORT ARCS OF THE MODEL AND OF THE ROUTED BLOCK
# Each port is timed against its clock port with no delay outside, once on the routed netlist and once
# on the model, placed alone in a wrapper as the chip level will read it. The SDC's derates then apply
# to the model's delay arcs as to any cell.
proc port_figures {setup_uncertainty hold_uncertainty} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {_rst_n$} $name] || [get_property $port is_clock]} continue
    set direction [get_property $port direction]
    foreach side {max min} {
      set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
      set path [worst_path [list $from_to $port -path_delay $side]]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$direction eq "input"} {
        set clock [get_property $path endpoint_clock]
        if {$side eq "max"} {
          dict set figures $name setup [expr {[get_property $clock period] - $slack - $setup_uncertainty}]
        } else {
          dict set figures $name hold [expr {-$slack - $hold_uncertainty}]
        }
      } else {
        dict set figures $name [expr {$side eq "max" ? "late" : "early"}] [get_property $path arrival]
      }
    }
  }
  return $figures
}

if {$step eq "arcs"} {
  need VIEW_SDC VIEW_NAME VIEW_KIND
  readable $::env(VIEW_SDC)
  set corner $::env(VIEW_NAME)
  set kind $::env(VIEW_KIND)

  # The model's SDC without its port delays, which are set to 0 at the clock ports below.
  set sdc [read_text $::env(VIEW_SDC)]
  if {![regexp {set_clock_uncertainty -setup (\S+) } $sdc -> setup_uncertainty]
      || ![regexp {set_clock_uncertainty -hold (\S+) } $sdc -> hold_uncertainty]} {
    fail "$::env(VIEW_SDC) gives no single setup and hold uncertainty"
  }
  set budgets {}
  foreach {-> command clock ports} [regexp -all -inline -line \
      {^\s*set_(input|output)_delay -clock (\S+) .* (\[get_ports .*\])$} $sdc] {
    lappend budgets $command $clock $ports
  }
  if {![llength $budgets]} { fail "$::env(VIEW_SDC) sets no port delay to take the clocks from" }

  # The crossing exceptions are left out of the wrapper too. There all_registers finds the model itself,
  # clocked by both clocks, so they would cut every hold path from its outputs.
  set plain [file join $out logs arcs_${corner}_$kind.sdc]
  write_text $plain [join [lmap line [split $sdc \n] {
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} continue
    if {$kind eq "model" && [regexp {\[all_registers\M} $line]} continue
    set line
  }] \n]

  if {$kind eq "model"} {
    need VIEW_MODEL VIEW_LIBS VIEW_PINS
    readable [concat $::env(VIEW_MODEL) $::env(VIEW_LIBS) $::env(VIEW_PINS)]
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
    read_liberty $::env(VIEW_MODEL)
    if {![llength [get_lib_cells -quiet */$top]]} { fail "$::env(VIEW_MODEL) has no cell $top" }

    # The wrapper's ports and buses are those of the pin order view.
    set widths {}
    foreach line [lrange [split [string trim [read_text $::env(VIEW_PINS)]] \n] 1 end] {
      lassign $line edge index name direction
      set base $name
      set bit -1
      regexp {^(\w+)\[(\d+)\]$} $name -> base bit
      if {![dict exists $widths $base] || $bit > [lindex [dict get $widths $base] 1]} {
        dict set widths $base [list $direction $bit]
      }
    }
    set declarations [lmap {base entry} $widths {
      lassign $entry direction bit
      expr {$bit < 0 ? "$direction $base;" : "$direction \[$bit:0\] $base;"}
    }]
    set wrapper [file join $out logs wrapper_$corner.v]
    write_text $wrapper "module wrapper ([join [dict keys $widths] {, }]);\n  [join $declarations "\n  "]\n\
  $top block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);\nendmodule\n"
    read_verilog $wrapper
    link_design wrapper
  } else {
    read_netlist
  }
  read_sdc $plain
  foreach {command clock ports} $budgets {
    set_${command}_delay 0 -clock $clock [subst $ports]
  }
  set figures [port_figures $setup_uncertainty $hold_uncertainty]
  write_text [file join $out logs arcs_${corner}_$kind.txt] "$figures\n"
  puts "write_views: $corner $kind, [dict size $figures] ports timed"

  # Clock insertion of the routed block as the model's clock tree arcs count it: from the clock pin with
  # no driving cell, without derates, to every register and memory clock pin, the clock gates left out.
  if {$kind eq "routed"} {
    need VIEW_MEMORY
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$::env(VIEW_MEMORY)]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$::env(VIEW_MEMORY)]
    set memory_pins {}
    foreach cell [get_cells -filter "ref_name == $::env(VIEW_MEMORY)" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { lappend memory_pins $pin }
      }
    }
    set lines {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set sinks {}
      foreach pin [all_registers -clock $clock -clock_pins] { dict set sinks [get_full_name $pin] $pin }
      foreach pin $memory_pins {
        if {$clock in [lmap other [get_property $pin clocks] { get_name $other }]} { dict set sinks [get_full_name $pin] $pin }
      }
      set early [lmap pin [dict values $sinks] { get_property $pin arrival_min_rise }]
      set late [lmap pin [dict values $sinks] { get_property $pin arrival_max_rise }]
      set line [format "%s %s %d %.2f %.2f" $corner $clock [dict size $sinks] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
      lappend lines $line
      puts "write_views: insertion without derates $line"
    }
    write_text [file join $out logs insertion_$corner.txt] "[join $lines \n]\n"
  }
  exit 0
}

# MODEL AGAINST THE ROUTED BLOCK
if {$step eq "arcs_summary"} {
  need VIEW_CORNERS VIEW_TOLERANCE
  set tolerance $::env(VIEW_TOLERANCE)
  set failures {}
  puts [format "views: model port arcs against the routed block, in ps, tolerance %.1f ps" $tolerance]
  puts [format "  %-6s %-6s %6s %10s  %s" corner arc ports largest "at port (model, routed)"]
  foreach corner $::env(VIEW_CORNERS) {
    foreach kind {model routed} {
      set path [file join $out logs arcs_${corner}_$kind.txt]
      if {![file readable $path]} { fail "no port figures of the $kind at $corner" }
      set figures($kind) [string trim [read_text $path]]
    }
    set worst {}
    dict for {port entries} $figures(routed) {
      dict for {arc routed} $entries {
        if {![dict exists $figures(model) $port $arc]} {
          lappend failures "$corner $port $arc: the routed block has a path, the model no arc"
          continue
        }
        set model [dict get $figures(model) $port $arc]
        set difference [expr {$model - $routed}]
        dict lappend count $corner,$arc 1
        if {![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 0])} {
          dict set worst $arc [list $difference $port $model $routed]
        }
        if {abs($difference) > $tolerance} {
          lappend failures [format "%s %s %s: model %.2f, routed %.2f" $corner $port $arc $model $routed]
        }
      }
    }
    dict for {port entries} $figures(model) {
      dict for {arc model} $entries {
        if {![dict exists $figures(routed) $port $arc]} { lappend failures "$corner $port $arc: the model has an arc, the routed block no path" }
      }
    }
    foreach arc {setup hold late early} {
      if {![dict exists $worst $arc]} continue
      lassign [dict get $worst $arc] difference port model routed
      puts [format "  %-6s %-6s %6d %+10.2f  %s (%.2f, %.2f)" $corner $arc [llength [dict get $count $corner,$arc]] \
        $difference $port $model $routed]
    }
  }
  # Clock tree arcs of each model at 0 ps on the clock pin, against the routed block's insertion
  puts [format "  %-6s %-8s %-20s %8s %8s" corner clock arc model routed]
  foreach corner $::env(VIEW_CORNERS) {
    set path [file join $out logs insertion_$corner.txt]
    if {![file readable $path]} { fail "no clock insertion of the routed block at $corner" }
    set model [read_text [file join $out ${top}_$corner.lib]]
    foreach line [split [string trim [read_text $path]] \n] {
      lassign $line -> clock count early late
      set at [string first "pin(\"$clock\")" $model]
      set next [string first "pin(" $model [expr {$at + 1}]]
      foreach {type routed} [list min_clock_tree_path $early max_clock_tree_path $late] {
        set arc [string first "timing_type : $type;" $model $at]
        if {$at < 0 || $arc < 0 || ($next >= 0 && $arc > $next)
            || ![regexp {cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} [string range $model $arc [expr {$arc + 200}]] -> value]} {
          lappend failures "$corner $clock: the model has no $type arc"
          continue
        }
        puts [format "  %-6s %-8s %-20s %8.2f %8.2f" $corner $clock $type $value $routed]
        if {abs($value - $routed) > $tolerance} {
          lappend failures [format "%s %s %s: model %.2f, routed %.2f" $corner $clock $type $value $routed]
        }
      }
    }
  }
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "views: $failure" }
    fail "[llength $failures] model arcs differ from the routed block by more than $tolerance ps"
  }
  puts "views: every model arc within $tolerance ps of the routed block; reset ports are bounded by set_max_delay and not compared"
  exit 0
}
