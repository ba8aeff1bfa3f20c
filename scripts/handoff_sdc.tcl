namespace eval handoff {
  variable objects {}
  variable lines {}
}

proc handoff::object {command args} {
  variable objects
  set handle "@object[dict size $objects]"
  dict set objects $handle [list $command {*}$args]
  return $handle
}

proc handoff::quote {word} {
  if {$word eq "" || [regexp {[\s\[\]{}$"\\;]} $word]} { return "{$word}" }
  return $word
}

# One query, or several plain get_ports or get_pins queries joined into one.
proc handoff::render {word} {
  variable objects
  if {[dict exists $objects $word]} {
    set query [dict get $objects $word]
    return "\[[join [concat [lindex $query 0] [lmap part [lrange $query 1 end] { quote $part }]] { }]\]"
  }
  if {[catch {llength $word} count] || $count < 2} { return [quote $word] }
  set kind ""
  set patterns {}
  foreach element $word {
    if {![dict exists $objects $element]} { return [quote $word] }
    set query [dict get $objects $element]
    if {[llength $query] != 2 || [lindex $query 0] ni {get_ports get_pins}} { return [quote $word] }
    if {$kind ne "" && [lindex $query 0] ne $kind} { return [quote $word] }
    set kind [lindex $query 0]
    lappend patterns {*}[lindex $query 1]
  }
  return "\[$kind {[join $patterns { }]}\]"
}

proc handoff::emit {command args} {
  variable lines
  lappend lines [join [concat $command [lmap word $args { render $word }]] { }]
  return ""
}

# The source runs in a child interpreter, where each SDC command is written out with its arguments and
# object queries stay queries. The helper's reference becomes the clock pin that it chose here.
proc handoff::write {source target references header} {
  variable objects {}
  variable lines {}
  set child [interp create -safe]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                   all_clocks all_registers} {
    interp alias $child $command {} handoff::object $command
  }
  interp alias $child unknown {} handoff::emit
  interp alias $child source {} apply {{file} { error "the hand-off SDC cannot source $file" }}
  set helper_seen 0
  dict for {clock reference} $references {
    set pin [handoff::object get_pins [dict get $reference pin]]
    interp eval $child [list set ::reference($clock) [list -clock $clock -reference_pin $pin]]
  }
  interp eval $child {
    proc at_mean_arrival {clock} {
      if {![info exists ::reference($clock)]} { error "no reference pin for $clock" }
      return $::reference($clock)
    }
    proc mean_clock_arrival {args} { error "mean_clock_arrival has no hand-off form" }
    proc budget_reference {clock} { at_mean_arrival $clock }
  }

  set file [open $source]
  set text [read $file]
  close $file
  set output [concat $header [list ""]]
  set comments {}
  set chunk ""
  foreach line [split $text \n] {
    append chunk $line \n
    if {![info complete $chunk]} continue
    set body [string trim $chunk]
    set chunk ""
    if {$body eq ""} {
      lappend output {*}$comments
      set comments {}
      if {[lindex $output end] ne ""} { lappend output "" }
      continue
    }
    if {[string index $body 0] eq "#"} {
      lappend comments [string trimright $line]
      continue
    }

    # The helper is replaced by the reference pins, stated where it was sourced.
    if {[regexp {^source\s+\S*sdc\.tcl$} $body]} {
      set helper_seen 1
      lappend output {*}$comments "# PORT TIMING REFERENCE" \
        "# Port delays count from the clock pin of the register that the source constraints take at this" \
        "# corner, the one nearest the mean arrival of the clock's registers. Each -max delay counts from its" \
        "# late arrival and each -min delay from its early arrival, given below after the clock port. The" \
        "# slacks equal sign-off's in a timer that, as OpenSTA does, gives this pin no credit for the clock" \
        "# path that it shares with a port's register."
      dict for {clock reference} $references {
        set times [lmap {corner time} [dict get $reference latency] { format "%.1f to %.1f ps at %s" {*}$time $corner }]
        lappend output "# $clock: [dict get $reference pin] ([dict get $reference kind]), [join $times {, }]"
      }
      lappend output "set_propagated_clock \[all_clocks\]"
      set comments {}
      continue
    }

    # The constraints' guard against a spare reference is settled by the reference pins too.
    if {[regexp {^proc\s+budget_reference\M} $body]} {
      set comments {}
      continue
    }

    # A comment above an if speaks of its condition, which the hand-off settles.
    if {[regexp {^if\M} $body]} {
      set comments [lmap inner [split $body \n] {
        expr {[string match "#*" [string trim $inner]] ? [string trim $inner] : [continue]}
      }]
    }
    set lines {}
    if {[catch {interp eval $child $body} message]} {
      interp delete $child
      error "$source: $message, in: [lindex [split $body \n] 0]"
    }
    if {[llength $lines]} {
      lappend output {*}$comments {*}$lines
      set comments {}
    }
  }
  interp delete $child
  lappend output {*}$comments
  if {!$helper_seen && [dict size $references]} { error "$source never sources the helper whose reference pins were measured" }
  while {[lindex $output end] eq ""} { set output [lrange $output 0 end-1] }

  set file [open $target w]
  puts $file [join $output \n]
  close $file
}
