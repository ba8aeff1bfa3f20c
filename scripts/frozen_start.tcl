# Writes the outline, rows, memories and pins of a routed DEF, without standard cells or wiring, as the
# start of the [frozen] comparison of a later release.

if {$argc != 3} {
  puts stderr "usage: tclsh frozen_start.tcl ROUTED.def OUT.def RELEASE"
  exit 2
}
lassign $argv in_path out_path release

set in [open $in_path r]
set out [open $out_path.tmp w]
puts $out "# Outline, rows, memories and pins of release $release, written by scripts/frozen_start.tcl from its routed DEF."

set section ""
set counts [dict create rows 0 pins 0 die 0 memories 0]
set memories {}
while {[gets $in line] >= 0} {
  # SECTIONS
  if {$section eq ""} {
    if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|GROUPS|REGIONS|FILLS)\s} $line -> name]} {
      set section $name
      if {$name eq "PINS"} {
        puts $out "COMPONENTS [llength $memories] ;"
        foreach memory $memories { puts $out $memory }
        puts $out "END COMPONENTS"
        puts $out $line
      }
      continue
    }
  } else {
    if {[regexp "^END $section\\s*\$" $line]} {
      # Memories are the only cells that are not the kit's standard cells
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+) } $line -> master] && ![string match *_ASAP7_75t_* $master]} {
      if {![string match "*;" [string trimright $line]]} {
        puts stderr "frozen start: component line without its end: $line"
        exit 1
      }
      lappend memories $line
      dict incr counts memories
    }
    if {$section eq "PINS"} { puts $out $line }
      set section ""
      continue
    }
    # Memories are the only cells that are not the kit's standard cells
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+) } $line -> master] && ![string match *_ASAP7_75t_* $master]} {
      if {![string match "*;" [string trimright $line]]} {
        puts stderr "frozen start: component line without its end: $line"
        exit 1
      }
      lappend memories $line
      dict incr counts memories
    }
    if {$section eq "PINS"} {
      puts $out $line
      if {[regexp {^\s*- } $line]} { dict incr counts pins }
    }
    continue
  }

  # HEADER, OUTLINE AND ROWS
  if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
    puts $out $line
  } elseif {[regexp {^DIEAREA } $line]} {
    puts $out $line
    dict incr counts die
  } elseif {[regexp {^ROW } $line]} {
    puts $out $line
    dict incr counts rows
  } elseif {[regexp {^END DESIGN} $line]} {
    puts $out $line
  }
}
close $in
close $out

if {[dict get $counts die] != 1 || [dict get $counts rows] == 0 || [dict get $counts pins] == 0 ||
    [dict get $counts memories] == 0 || $section ne ""} {
  file delete $out_path.tmp
  puts stderr "frozen start: $in_path gave [dict get $counts die] outlines, [dict get $counts rows] rows,\
      [dict get $counts memories] memories and [dict get $counts pins] pins, ending in section '$section'"
  exit 1
}
file rename -force $out_path.tmp $out_path
puts "frozen start: [dict get $counts rows] rows, [dict get $counts memories] memories and [dict get $counts pins] pins\
    in $out_path"
