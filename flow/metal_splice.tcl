# METAL PATCH: SPLICE THE ROUTED PATCH INTO THE START'S DEF
# tclsh flow/metal_splice.tcl START_DEF PATCHED_DEF ROUTED_DEF NETS_TXT OUT_DEF
# The output is the start's DEF with only the patch's nets changed: a new or rerouted net takes its pins
# from the patched DEF and its wires from the scratch route; a tapped net takes its pins from the patched
# DEF and keeps its old wires, with the branch from the scratch route added. Every other line is the
# start's own.
lassign $argv start_def patched_def routed_def nets_txt out_def

proc read_file {path} {
  set f [open $path]
  set text [read $f]
  close $f
  return $text
}

# NETS section of a DEF: the text before it, a dict of net name -> entry, the order, and the text after.
proc split_nets {text path} {
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} { error "metal splice: no NETS section in $path" }
  set head_end [string first "\n" $text [expr {$start + 1}]]
  set body [string range $text [expr {$head_end + 1}] $end]
  set entries [dict create]
  set order {}
  set current ""
  foreach line [split $body \n] {
    if {[regexp {^    - (\S+)} $line - name]} {
      set current $name
      lappend order $name
      dict set entries $name $line
    } elseif {$current ne ""} {
      dict append entries $current "\n$line"
    }
  }
  foreach name $order { dict set entries $name [string trimright [dict get $entries $name] "\n"] }
  list [string range $text 0 $start] $entries $order [string range $text $end end]
}

# An entry's pins and properties, and its wiring without the closing ';'.
proc entry_parts {entry} {
  set entry [string trimright $entry]
  if {[string index $entry end] ne ";"} { error "metal splice: entry does not end in ';': [string range $entry 0 80]" }
  set entry [string trimright [string range $entry 0 end-1]]
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} { return [list $entry ""] }
  list [string trimright [string range $entry 0 [expr {$at - 1}]]] [string range $entry $at end]
}

lassign [split_nets [read_file $start_def] $start_def] before start_entries start_order after
lassign [split_nets [read_file $patched_def] $patched_def] - patched_entries - -
lassign [split_nets [read_file $routed_def] $routed_def] - routed_entries - -

set kinds [dict create]
set list_file [open $nets_txt]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [regexp -all -inline {\S+} $line] kind name
  dict set kinds [string map {[ \\[ ] \\]} $name] $kind
}
close $list_file

set entries $start_entries
set order $start_order
set counts [dict create new 0 rerouted 0 tapped 0]
dict for {name kind} $kinds {
  foreach {source table} [list patched $patched_entries routed $routed_entries] {
    if {![dict exists $table $name]} { error "metal splice: $name is missing from the $source DEF" }
  }
  set pins [lindex [entry_parts [dict get $patched_entries $name]] 0]
  set wires [lindex [entry_parts [dict get $routed_entries $name]] 1]
  if {$wires eq ""} { error "metal splice: the scratch route left $name without wires" }
  switch -- $kind {
    new {
      if {[dict exists $start_entries $name]} { error "metal splice: new net $name is in the start" }
      lappend order $name
    }
    rerouted {
      if {![dict exists $start_entries $name]} { error "metal splice: $name is not in the start" }
    }
    tapped {
      set old [lindex [entry_parts [dict get $start_entries $name]] 1]
      if {$old eq ""} { error "metal splice: tapped net $name has no wires in the start" }
      set wires "$old\n      NEW [string range $wires [string length {+ ROUTED }] end]"
    }
  }
  dict set entries $name "$pins\n      $wires ;"
  dict incr counts $kind
}

set out [open $out_def w]
puts -nonewline $out [string range $before 0 end-1]
puts $out "\nNETS [llength $order] ;"
foreach name $order { puts $out [dict get $entries $name] }
puts -nonewline $out [string range $after 1 end]
close $out
puts "metal splice: [dict get $counts new] new, [dict get $counts rerouted] rerouted and [dict get $counts tapped] tapped nets\
  spliced into [llength $order] nets"
