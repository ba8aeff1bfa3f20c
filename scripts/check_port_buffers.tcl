set failures 0
set report [open $::env(CHECK_REPORT) w]

proc result {ok item text} {
  global failures report
  set line [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

proc um {value} { ord::dbu_to_microns $value }

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach name {CHECK_LEFS CHECK_DEF} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      result 0 inputs "$name: cannot read $path"
      close $report
      exit 1
    }
  }
}
set bound [expr {[info exists ::env(CHECK_BOUND)] ? $::env(CHECK_BOUND) : 6.0}]

# DESIGN
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# PORT GROUPS
# A port falls into the first group whose pattern matches its name.
set groups {
  cpu_req_valid/desc {cpu_req_valid cpu_req_desc*}
  gpu_req_valid/desc {gpu_req_valid gpu_req_desc*}
  *_req_ready        {*_req_ready}
  dfi_*              {dfi_*}
  col_*              {col_*}
  reg_*_inputs       {reg_req reg_write reg_addr* reg_wdata*}
  reg_*_outputs      {reg_ack reg_rdata*}
  scan_in            {scan_in*}
  scan_out           {scan_out*}
  scan_en/mode       {scan_en scan_mode}
  resets             {sch_rst_n cfg_rst_n}
}
# The clocks have their trees from the pins.
set untreated {sch_clk cfg_clk}

proc group_of {name} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

# BUFFER OF EACH PORT
# An input's buffer is the only load on the pin's net, and an output's buffer its only driver.
set largest {}
set worst {}
set count {}
set missing {}
set unconnected {}
set ungrouped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $untreated} continue
  set group [group_of $name]
  if {$group eq ""} {
    lappend ungrouped $name
    continue
  }
  set net [$bterm getNet]
  set pins [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {![llength $pins]} {
    lappend unconnected $name
    continue
  }
  set buffer ""
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 1} {
    set inst [[lindex $pins 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set buffer $inst }
  }
  if {$buffer eq ""} {
    lappend missing $name
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  lassign [centre [$buffer getBBox]] cell_x cell_y
  set distance [um [expr {abs($pin_x - $cell_x) + abs($pin_y - $cell_y)}]]
  dict incr count $group
  if {![dict exists $largest $group] || $distance > [dict get $largest $group]} {
    dict set largest $group $distance
    dict set worst $group "$name ([$buffer getName], [[$buffer getMaster] getName])"
  }
}

# REPORT
result [expr {![llength $ungrouped]}] groups "[llength $ungrouped] ports in no group[expr {[llength $ungrouped] ? ": [join [lrange $ungrouped 0 7] {, }]" : ""}]"
result 1 buffers "[llength $unconnected] ports connect no cell, so they need no buffer[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 7] {, }]" : ""}]"
result [expr {![llength $missing]}] buffers "[llength $missing] ports without a buffer of their own[expr {[llength $missing] ? ": [join [lrange $missing 0 7] {, }]" : ""}]"
foreach {group patterns} $groups {
  if {![dict exists $count $group]} {
    result 0 distance [format "%-20s no buffered port" $group]
    continue
  }
  set distance [dict get $largest $group]
  result [expr {$distance <= $bound}] distance [format "%-20s %4d ports, largest %6.2f um (bound %.1f), %s" \
    $group [dict get $count $group] $distance $bound [dict get $worst $group]]
}
close $report
puts "check_port_buffers: $failures failed"
exit [expr {$failures ? 1 : 0}]
