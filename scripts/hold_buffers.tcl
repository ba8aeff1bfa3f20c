# HOLD BUFFERS BY ENDPOINT CLASS
# A hold buffer is followed downstream, through further hold buffers and logic, to the pins that end its
# paths. Scan links are also split by whether both flops hang on the same clock leaf net.

foreach name {HOLD_LEFS HOLD_DEF HOLD_REPORT} {
  if {![info exists ::env($name)]} {
    puts "hold buffers: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(HOLD_LEFS) $::env(HOLD_DEF)] {
  if {![file readable $path]} {
    puts "hold buffers: cannot read $path"
    exit 1
  }
}

foreach lef $::env(HOLD_LEFS) { read_lef $lef }
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# The flop, if any, that drives a net through buffers and hold buffers.
proc source_flop {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isBlock]} { return "" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The unit of an instance: its first two levels of hierarchy without indices.
proc unit_of {name} {
  set levels [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $name ""] .] 0 end-1]
  join [lrange $levels 0 1] .
}

# Endpoint classes reached from a hold buffer, through at most 5,000 nets.
proc endpoint_classes {buffer} {
  set classes {}
  set pending [list [output_net $buffer]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} { dict set classes port 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        dict set classes memory 1
      } elseif {[[$inst getMaster] isSequential]} {
        switch -glob -- $pin {
          SI { dict set classes scan 1 }
          D  {
            dict set classes data 1
            dict set ::data_units [unit_of [$inst getName]] 1
          }
          default { dict set classes "other pin" 1 }
        }
      } else {
        lappend pending [output_net $inst]
      }
    }
  }
  lsort [dict keys $classes]
}

# COUNT
set buffers 0
set counts {}
set unit_counts {}
set scan_links {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  set ::data_units {}
  set classes [endpoint_classes $inst]
  foreach unit [dict keys $::data_units] { dict incr unit_counts $unit }
  set key [expr {[llength $classes] ? [join $classes " + "] : "none"}]
  dict incr counts $key
}

# Scan links that needed hold buffers, by clock leaf of the two flops.
set same_leaf 0
set other_leaf 0
set padded_links 0
set links 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set driver_flop [source_flop $net]
  if {$driver_flop eq ""} continue
  incr links
  set padded 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} break
    if {[is_hold_buffer $driver]} { set padded 1 }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net [[lindex $inputs 0] getNet]
  }
  if {!$padded} continue
  incr padded_links
  if {[clock_net $inst] eq [clock_net $driver_flop]} { incr same_leaf } else { incr other_leaf }
}

# REPORT
set report [open $::env(HOLD_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel [format "hold buffers: %d in %s" $buffers [file tail $::env(HOLD_DEF)]]
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-28s %6d" $key [dict get $counts $key]]
  }
  puts $channel "data endpoints by unit (a buffer counts once for each unit that it reaches):"
  foreach unit [lsort [dict keys $unit_counts]] {
    puts $channel [format "  %-28s %6d" $unit [dict get $unit_counts $unit]]
  }
  puts $channel [format "scan links: %d flop to flop, %d with hold buffers (%d on the same clock leaf, %d across leaves)" \
    $links $padded_links $same_leaf $other_leaf]
}
close $report
