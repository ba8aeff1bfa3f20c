foreach name {SETTLE_LIBS SETTLE_NETLIST SETTLE_SPEF SETTLE_SDC} {
  if {![info exists ::env($name)]} {
    puts "port settle: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "port settle: cannot read $path"
      exit 1
    }
  }
}

# ROUTED BLOCK
foreach lib $::env(SETTLE_LIBS) { read_liberty $lib }
read_verilog $::env(SETTLE_NETLIST)
link_design lyrebird_sch
read_spef $::env(SETTLE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SETTLE_SDC)

# LATEST CHANGE OF EACH OUTPUT GROUP
# Once over every path, and once with the paths from the reset synchronisers left out, since those
# change the outputs only when a reset is released.
set groups {
  dfi_* {dfi_*}
  col_* {col_*}
  *_req_ready {*_req_ready}
  reg_ack/rdata {reg_ack reg_rdata*}
}
proc latest {patterns} {
  set path [lindex [find_timing_paths -to [get_ports $patterns] -path_delay max] 0]
  if {$path eq ""} { return {} }
  list [get_property $path arrival] [get_full_name [get_property $path startpoint]]
}
set all {}
foreach {group patterns} $groups {
  set found [latest $patterns]
  if {![llength $found]} {
    puts "port settle: no path to $group"
    exit 1
  }
  dict set all $group $found
}
set_false_path -from [get_cells {u_sch_reset.* u_cfg_reset.*}]
foreach {group patterns} $groups {
  set found [latest $patterns]
  if {![llength $found]} {
    puts "port settle: no path to $group without the reset synchronisers"
    exit 1
  }
  lassign [dict get $all $group] every from
  lassign $found data start
  puts [format "port settle: %-14s %7.1f ps from %s; %7.1f ps from %s without the reset paths" \
    $group $every $from $data $start]
}
