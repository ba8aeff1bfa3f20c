# GDS TIME STAMPS
# The stream writer stamps the library and every structure with the time of writing, so two GDS files of
# one database differ. Each BGNLIB and BGNSTR record is given the same fixed time (1970-01-01 00:00:00),
# and every other byte is copied.

if {$argc != 2} {
  puts stderr "usage: tclsh gds_fixed_time.tcl IN.gds OUT.gds"
  exit 2
}
lassign $argv in_path out_path

set in [open $in_path rb]
set data [read $in]
close $in

set fixed_time [binary format S12 {1970 1 1 0 0 0 1970 1 1 0 0 0}]
set size [string length $data]
set offset 0
set stamped 0
set chunks {}
set copied_from 0

while {$offset < $size} {
  if {[binary scan $data "@${offset}Sucu" length record_type] != 2} {
    puts stderr "gds time stamps: record header cut off at byte $offset"
    exit 1
  }
  if {$length < 4 || $offset + $length > $size} {
    puts stderr "gds time stamps: bad record length $length at byte $offset"
    exit 1
  }

  # BGNLIB (0x01) and BGNSTR (0x05), each with two times of six 16-bit fields
  if {$record_type == 0x01 || $record_type == 0x05} {
    if {$length != 28} {
      puts stderr "gds time stamps: record 0x[format %02x $record_type] of $length bytes at byte $offset"
      exit 1
    }
    lappend chunks [string range $data $copied_from [expr {$offset + 3}]] $fixed_time
    set copied_from [expr {$offset + 28}]
    incr stamped
  }

  # ENDLIB closes the stream; the writer pads the rest with zeros
  if {$record_type == 0x04} {
    set offset [expr {$offset + $length}]
    break
  }
  set offset [expr {$offset + $length}]
}

if {$stamped == 0} {
  puts stderr "gds time stamps: no BGNLIB or BGNSTR record in $in_path"
  exit 1
}
if {$record_type != 0x04} {
  puts stderr "gds time stamps: no ENDLIB record in $in_path"
  exit 1
}

lappend chunks [string range $data $copied_from end]
set out [open $out_path wb]
puts -nonewline $out [join $chunks ""]
close $out
puts "gds time stamps: $stamped records set to 1970-01-01 in $out_path"
