proc fail {message} {
  puts stderr "write_views: $message"
  exit 1
}

foreach name {VIEW_STEP VIEW_DB VIEW_OUT VIEW_TOP} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)
set top $::env(VIEW_TOP)
if {$step ni {abstract corner mode reread}} { fail "VIEW_STEP is $step, not abstract, corner, mode or reread" }

# INPUTS
set inputs [list $::env(VIEW_DB)]
if {$step ne "abstract"} {
  foreach name {VIEW_LIBS VIEW_SDC VIEW_NAME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  set inputs [concat $inputs $::env(VIEW_LIBS) $::env(VIEW_SDC)]
}
if {$step eq "corner"} {
  if {![info exists ::env(VIEW_RULES)]} { fail "VIEW_RULES is not set" }
  lappend inputs $::env(VIEW_RULES)
}
if {$step in {mode reread}} {
  if {![info exists ::env(VIEW_SPEF)]} { fail "VIEW_SPEF is not set" }
  lappend inputs $::env(VIEW_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} { fail "cannot read $path" }
}

# The clock port's driving cell would be counted into every arc of the timing model.
if {$step eq "corner"} {
  set file [open $::env(VIEW_SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_driving_cell\M.*$} $text line]} {
    fail "$::env(VIEW_SDC) sets a driving cell, which would enter every arc of the model: $line"
  }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} { fail "$::env(VIEW_DB) holds no block $top" }
file mkdir $out

# ABSTRACT AND PIN ORDER
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]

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
      lappend pins [list $edge [$bterm getName] $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }

  # West and east run from north to south, north and south from west to east.
  set order [open [file join $out $top.pin_order.txt] w]
  puts $order [format "%-6s %5s  %-22s %-5s %10s %10s" edge index pin layer x_um y_um]
  foreach edge {west east north south} {
    set members [lmap pin $pins { expr {[lindex $pin 0] eq $edge ? $pin : [continue]} }]
    if {$edge in {west east}} {
      set members [lsort -real -decreasing -index 4 $members]
    } else {
      set members [lsort -real -index 3 $members]
    }
    set index 0
    foreach pin $members {
      lassign $pin edge name layer x y
      puts $order [format "%-6s %5d  %-22s %-5s %10.3f %10.3f" $edge $index $name $layer $x $y]
      incr index
    }
    puts "write_views: $edge edge, [llength $members] pins"
  }
  close $order
  exit 0
}

# TIMING VIEWS
# The port budgets in the SDC refer to a register near the mean clock arrival, which needs the tree
# and, for a mode's SDC, its parasitics.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set ::clock_tree_built 1

if {$step eq "mode"} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc [file join $out ${top}_$::env(VIEW_NAME).sdc]
  exit 0
}

# A written SDC must read without the project's files or the sign-off helper.
if {$step eq "reread"} {
  read_spef $::env(VIEW_SPEF)
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} { fail "$::env(VIEW_SDC) does not read alone: $message" }
  puts [format "write_views: %s reads alone, worst setup slack %.1f ps, hold %.1f ps at SS" \
    [file tail $::env(VIEW_SDC)] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit 0
}

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Only this corner's libraries are loaded. With several, the fast model took the slow clock-to-output.
if {[llength [sta::scenes]] != 1} { fail "[llength [sta::scenes]] timing corners are loaded, not one" }

set corner $::env(VIEW_NAME)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef [file join $out ${top}_$corner.spef]
read_spef [file join $out ${top}_$corner.spef]

# The model carries the block's own tree, so the source latency is left to the level above.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner [file join $out ${top}_$corner.lib]

set file [open [file join $out ${top}_$corner.lib]]
set text [read $file]
close $file
set arcs [regexp -all {\mtiming\s*\(} $text]
if {![regexp "cell\\s*\\(\"?$top\"?\\)" $text] || $arcs == 0} {
  fail "the $corner model has no cell $top with timing arcs"
}
puts "write_views: $corner model with $arcs arcs"
