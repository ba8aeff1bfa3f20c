foreach name {INSERTION_LEFS INSERTION_DEF INSERTION_LIBS INSERTION_SPEF INSERTION_SDC} {
  if {![info exists ::env($name)]} {
    puts "clock insertion: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "clock insertion: cannot read $path"
      exit 1
    }
  }
}
set memory fakeregfile_64x64

# ROUTED BLOCK
foreach lef $::env(INSERTION_LEFS) { read_lef $lef }
read_def $::env(INSERTION_DEF)
foreach lib $::env(INSERTION_LIBS) { read_liberty $lib }
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS BY CLOCK
# Early arrivals carry the 0.95 derate and late ones the 1.05 of the constraints.
set memory_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $memory" *] -filter "is_clock == 1"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $memory} { lappend flop_pins $pin }
  }
  set reached {}
  foreach pin $memory_pins {
    if {$name in [lmap other [get_property $pin clocks] { get_name $other }]} { lappend reached $pin }
  }
  foreach {group pins} [list flops $flop_pins memories $reached] {
    if {![llength $pins]} { continue }
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    puts [format "clock insertion: %s %-8s %5d pins, %6.1f to %6.1f ps" $name $group [llength $pins] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}
