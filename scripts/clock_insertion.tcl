proc fail {message} {
  puts "clock insertion: $message"
  exit 1
}

foreach name {INSERTION_TOP INSERTION_CORNER INSERTION_NETLIST INSERTION_LIBS INSERTION_SPEF INSERTION_SDC INSERTION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(INSERTION_NETLIST) $::env(INSERTION_LIBS) $::env(INSERTION_SPEF) $::env(INSERTION_SDC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set corner $::env(INSERTION_CORNER)
set memory fakeregfile_64x64
set expected {sch_clk {ungated gated spare memory} cfg_clk {ungated gated spare}}

# ROUTED BLOCK
# With the LEFs read, openroad's helper leaves the memories out of the mean, as at sign-off.
if {[info exists ::env(INSERTION_LEFS)]} {
  foreach lef $::env(INSERTION_LEFS) {
    if {![file readable $lef]} { fail "cannot read $lef" }
    read_lef $lef
  }
}
foreach lib $::env(INSERTION_LIBS) { read_liberty $lib }
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(INSERTION_TOP)
read_spef $::env(INSERTION_SPEF)

# CONSTRAINTS
# The constraints' driving cell and derates are recorded while the file is read and applied later,
# because OpenSTA cannot take a driving cell back. One session then measures from the bare clock pin
# without derates, then with them, then behind the driving cell as sign-off does.
set held {}
foreach command {set_driving_cell set_timing_derate} {
  rename $command held_$command
  proc $command {args} "lappend ::held \[list $command {*}\$args\]"
}
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename held_$command $command
}
set drives [lsearch -all -inline -index 0 $held set_driving_cell]
set derates [lsearch -all -inline -index 0 $held set_timing_derate]
if {![llength $drives] || ![llength $derates]} { fail "$::env(INSERTION_SDC) sets no driving cell or no derate" }
set_propagated_clock [all_clocks]

# SINKS BY CLOCK AND KIND
# Each tree is walked from its port through buffers and clock gates. A register behind a clock gate
# counts as gated, a spare flop as spare whatever drives it.
set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [get_nets -quiet $name]
  if {$net eq ""} { fail "no net at the $name port" }
  set front [list $net 0]
  while {[llength $front]} {
    set next {}
    foreach {net gated} $front {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set reference [get_property $cell ref_name]
        set gate [string match ICG* $reference]
        if {$reference eq $memory} {
          dict lappend sinks $name,memory $pin
          dict unset registers [get_full_name $pin]
        } elseif {[dict exists $registers [get_full_name $pin]]} {
          if {[string match spare_g* [get_full_name $cell]]} {
            dict lappend sinks $name,spare $pin
          } else {
            dict lappend sinks $name,[expr {$gated ? "gated" : "ungated"}] $pin
          }
          dict unset registers [get_full_name $pin]
        } elseif {$gate || [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          set out [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [get_nets -of_objects $out] [expr {$gated || $gate}]
        } else {
          fail "$name reaches [get_full_name $pin] ($reference), which is no buffer, clock gate, register or memory"
        }
      }
    }
    set front $next
  }
}
if {[dict size $registers]} {
  fail "[dict size $registers] registers are on no clock tree, among them [lindex [dict keys $registers] 0]"
}
dict for {clock kinds} $expected {
  foreach kind $kinds {
    if {![dict exists $sinks $clock,$kind]} { fail "$clock reaches no $kind sink" }
  }
}

# ARRIVALS
# Earliest early and latest late rising arrival of each kind. A pin with no rising arrival is unclocked.
proc envelope {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
      fail "[get_full_name $pin] has no rising clock arrival"
    }
    lappend early $min
    lappend late $max
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc measure {step} {
  foreach key [dict keys $::sinks] {
    dict set ::figures $key $step [envelope [dict get $::sinks $key]]
  }
}

# Derates and driving cell are still held back here.
measure plain

foreach command $derates { {*}$command }
measure derated
set means {}
foreach clock [dict keys $expected] { dict set means $clock pin [mean_clock_arrival $clock] }

foreach command $drives { {*}$command }
measure driven
foreach clock [dict keys $expected] { dict set means $clock source [mean_clock_arrival $clock] }

# TABLE
set lines [list [format "%-6s %-7s %-7s %5s  %-16s %-16s %-16s %6s %8s" corner clock kind pins \
  "derated" "without derates" "driven, derated" mean "pin mean"]]
dict for {clock kinds} $expected {
  foreach step {derated plain driven} {
    set ranges [lmap kind $kinds { dict get $figures $clock,$kind $step }]
    dict set figures $clock,all $step [list [tcl::mathfunc::min {*}[lmap range $ranges { lindex $range 0 }]] \
      [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 1 }]]]
  }
  dict set sinks $clock,all [concat {*}[lmap kind $kinds { dict get $sinks $clock,$kind }]]
  foreach kind [concat all $kinds] {
    set row [format "%-6s %-7s %-7s %5d " $corner $clock $kind [llength [dict get $sinks $clock,$kind]]]
    foreach step {derated plain driven} {
      append row [format " %6.1f to %6.1f" {*}[dict get $figures $clock,$kind $step]]
    }
    lappend lines [format "%s %6.1f %8.1f" $row [dict get $means $clock source] [dict get $means $clock pin]]
  }
}
foreach line $lines { puts "clock insertion: $line" }
file mkdir [file dirname $::env(INSERTION_OUT)]
set file [open $::env(INSERTION_OUT) w]
puts $file [join $lines \n]
close $file
