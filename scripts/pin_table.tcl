proc fail {message} {
  puts stderr "pin_table: $message"
  exit 1
}

foreach name {PIN_DEF PIN_RUN PIN_DOC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(PIN_DEF) $::env(PIN_DOC) runs/runs.csv] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# RUN AND ITS COMMIT
set commit ""
set file [open runs/runs.csv]
foreach line [split [read $file] \n] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq $::env(PIN_RUN)} { set commit [lindex $fields 2] }
}
close $file
if {$commit eq ""} { fail "run $::env(PIN_RUN) is not in runs/runs.csv" }

# PINS OF THE DEF
set file [open $::env(PIN_DEF)]
set text [read $file]
close $file
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$::env(PIN_DEF) gives no units" }
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> left bottom right top]} {
  fail "$::env(PIN_DEF) gives no rectangular die area"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { fail "$::env(PIN_DEF) has no PINS section" }
set pins {}
foreach entry [lrange [split $section ";"] 0 end-1] {
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
  if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
  if {![regexp {\+ DIRECTION (\w+)} $entry -> direction]
      || ![regexp {\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $entry -> x y orientation]} {
    fail "cannot read the pin $name"
  }
  if {$orientation ne "N"} { fail "$name is placed $orientation, only N is read" }
  set x [expr {($x + ($x1 + $x2) / 2.0) / $units}]
  set y [expr {($y + ($y1 + $y2) / 2.0) / $units}]
  set edge [expr {$x <= $left / double($units) + 0.5 ? "west" : $x >= $right / double($units) - 0.5 ? "east"
    : $y >= $top / double($units) - 0.5 ? "north" : $y <= $bottom / double($units) + 0.5 ? "south" : ""}]
  if {$edge eq ""} { fail "$name is on no edge" }
  set position [expr {$edge in {west east} ? $y : $x}]
  dict lappend pins $edge [list $name [string tolower $direction] $layer $position]
}

# TABLES
# One row for each run of a bus at one pitch, so that each bit's position follows from its first.
proc row {first last members} {
  lassign [lindex $members 0] name direction layer position pitch
  lassign [lindex $members end] last_name - - last_position
  set order [expr {$first == $last ? $first : "$first to $last"}]
  if {[llength $members] > 1} {
    regexp {^(.*)\[(\d+)\]$} $last_name -> - bit
    set name "$name to \[$bit\]"
    set place [format "%.3f to %.3f" $position $last_position]
  } else {
    set place [format %.3f $position]
  }
  if {[llength $members] > 1} { set pitch [lindex $members 1 4] }
  set step [expr {$pitch eq "" ? "" : [format %.3f $pitch]}]
  return [list $order "``$name``" $direction $layer $place $step]
}

set lines [list ".. pin-table-begin" "" \
  "The tables are written by ``scripts/pin_table.tcl`` (``make pin-table RUN=$::env(PIN_RUN)``)" \
  "from the routed DEF of run ``$::env(PIN_RUN)`` (commit $commit). Positions are pin centres in um" \
  "from the die's lower left corner, along y on the west and east edges and along x on the north and" \
  "south edges. The pitch is the distance from the pin before." ""]
set headings {west "West edge, north to south" east "East edge, north to south" north "North edge, west to east" \
  south "South edge, west to east"}
foreach edge {west east north south} {
  set members [expr {[dict exists $pins $edge] ? [dict get $pins $edge] : {}}]
  set members [expr {$edge in {west east} ? [lsort -real -decreasing -index 3 $members] : [lsort -real -index 3 $members]}]
  set previous ""
  set entries {}
  foreach member $members {
    lassign $member name direction layer position
    set pitch [expr {$previous eq "" ? "" : abs($position - $previous)}]
    lappend entries [list $name $direction $layer $position $pitch]
    set previous $position
  }

  set rows {}
  set start 0
  while {$start < [llength $entries]} {
    set end $start
    lassign [lindex $entries $start] name direction layer
    set base [expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : ""}]
    while {$base ne "" && $end + 1 < [llength $entries]} {
      lassign [lindex $entries $end+1] next - next_layer - step
      if {![regexp {^(.*)\[\d+\]$} $next -> next_base] || $next_base ne $base || $next_layer ne $layer} break
      if {$end > $start && abs($step - [lindex $entries $end 4]) > 0.0005} break
      incr end
    }
    lappend rows [row $start $end [lrange $entries $start $end]]
    set start [expr {$end + 1}]
  }

  lappend lines [dict get $headings $edge] [string repeat ~ [string length [dict get $headings $edge]]] "" \
    ".. list-table::" "   :header-rows: 1" "" "   * - Order" "     - Pin" "     - Direction" "     - Layer" \
    "     - Position (um)" "     - Pitch (um)"
  foreach row $rows {
    lappend lines "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] { lappend lines [string trimright "     - $cell"] }
  }
  lappend lines ""
}
lappend lines ".. pin-table-end"

# DOCUMENT
set file [open $::env(PIN_DOC)]
set document [read $file]
close $file
set begin [string first ".. pin-table-begin" $document]
set end [string first ".. pin-table-end" $document]
if {$begin < 0 || $end < $begin} { fail "$::env(PIN_DOC) has no pin-table-begin and pin-table-end markers" }
set document "[string range $document 0 $begin-1][join $lines \n][string range $document [expr {$end + [string length ".. pin-table-end"]}] end]"
set file [open $::env(PIN_DOC) w]
puts -nonewline $file $document
close $file
puts "pin_table: [dict size $pins] edges, [tcl::mathop::+ {*}[lmap {edge members} $pins { llength $members }]] pins, from $::env(PIN_RUN) (commit $commit)"
