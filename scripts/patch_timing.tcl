# TIMING OF THE METAL PATCH
# Worst setup and hold slack of the paths through each gate of the patch, on the routed netlist with the
# views' parasitics of one corner, in the functional mode, with the clocks propagated through the tree.
# Sign-off's slack check times every path in every mode; this names the patch's own. The patch list names the gates, and its spare
# list the cells they sit on.
foreach name {PATCH_LIBS PATCH_NETLIST PATCH_SPEF PATCH_SDC PATCH_SPARES PATCH_CORNER} {
  if {![info exists ::env($name)]} {
    puts "patch timing: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(PATCH_LIBS) $::env(PATCH_NETLIST) $::env(PATCH_SPEF) $::env(PATCH_SDC) $::env(PATCH_SPARES)] {
  if {![file readable $path]} {
    puts "patch timing: cannot read $path"
    exit 1
  }
}

foreach lib $::env(PATCH_LIBS) { read_liberty $lib }
read_verilog $::env(PATCH_NETLIST)
link_design lyrebird_sch
read_spef $::env(PATCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]

set spares {}
set list_file [open $::env(PATCH_SPARES)]
foreach line [split [read $list_file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} { lappend spares [lrange $line 0 2] }
}
close $list_file
if {![llength $spares]} {
  puts "patch timing: no spares in $::env(PATCH_SPARES)"
  exit 1
}

set worst_setup 1e9
set worst_hold 1e9
foreach spare $spares {
  lassign $spare gate kind cell
  set pin [get_pins -quiet $cell/Y]
  if {![llength $pin]} {
    puts "patch timing: no output pin on $cell"
    exit 1
  }
  set slacks {}
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
    if {$path eq ""} {
      puts "patch timing: no $label path through $cell/Y"
      exit 1
    }
    set slack [get_property $path slack]
    lappend slacks $slack [get_full_name [get_property $path endpoint]]
  }
  lassign $slacks setup setup_end hold hold_end
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "patch timing %s: %-10s %-18s setup %8.1f ps, hold %6.1f ps (%s)" $::env(PATCH_CORNER) $gate $cell \
    $setup $hold $hold_end]
}
puts [format "patch timing %s: worst setup %.1f ps, worst hold %.1f ps over %d gates" $::env(PATCH_CORNER) \
  $worst_setup $worst_hold [llength $spares]]
