# SCAN CHAINS
# Stitched by location after global placement. Each clock domain gets its share of the 16 chains by flop
# count, and each chain covers one strip of the core, running north on the strip's west half and back
# south on its east half, so that both ends are near the scan pins on the south edge. The largest domain
# takes the lowest port indices, because the constraints time scan_in[15] and scan_out[15] against
# cfg_clk.
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc flop_domain {inst} {
  global scan_domain_of
  set name [$inst getName]
  if {![info exists scan_domain_of($name)]} {
    set scan_domain_of($name) [clock_domain [pin_net $inst CLK]]
  }
  return $scan_domain_of($name)
}

# A first synchroniser stage is a flop whose data comes, through logic only, from another clock domain.
proc first_stage {inst} {
  set domain [flop_domain $inst]
  set pending [list [pin_net $inst D]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential] || [$driver isBlock]} {
        set clock [expr {[$driver isBlock] ? "" : [flop_domain $driver]}]
        if {$clock ne "" && $clock ne $domain} { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return 0
}

# A crossing's launch flop drives, through logic only, a flop of another clock domain. At the end of a
# chain it would join that crossing to the scan_out port.
proc launches_across {inst} {
  set domain [flop_domain $inst]
  set pending [list [pin_net $inst QN]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[$load isBlock]} continue
      if {[[$load getMaster] isSequential]} {
        set clock [flop_domain $load]
        if {$clock ne "" && $clock ne $domain} { return 1 }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point 1 um inside the core from a port's pin.
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [flop_domain $inst]
  if {$domain eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops $domain $inst
}

set chain_count [llength [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}
}]]
set total [tcl::mathop::+ {*}[lmap {domain list} $flops { llength $list }]]
if {$total == 0 || [dict size $flops] > $chain_count} {
  error "scan stitch: $total scan flops in [dict size $flops] domains for $chain_count chains"
}

# CHAINS PER DOMAIN
# Largest remainder, with at least one chain for every domain. Domains go in order of flop count, largest
# first, and take the chains in that order.
set counted [lmap domain [lsort -dictionary [dict keys $flops]] { list $domain [llength [dict get $flops $domain]] }]
set domains [lmap entry [lsort -integer -decreasing -index 1 $counted] { lindex $entry 0 }]
set shares {}
set given 0
set remainders {}
foreach domain $domains {
  set list [dict get $flops $domain]
  set exact [expr {double($chain_count) * [llength $list] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $domain $whole
  lappend remainders [list $domain [expr {$exact - $whole}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} break
  dict incr shares [lindex $entry 0]
  incr given
}

# ORDER BY LOCATION
set chains {}
foreach domain $domains {
  set list [dict get $flops $domain]
  set count [dict get $shares $domain]
  set placed [lmap inst $list { concat $inst [location $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set size [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # The last flop drives scan_out, so it must be neither a synchroniser's first stage nor a crossing's
    # launch flop. The nearest flop before the end that is neither moves to the end.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && ([first_stage [lindex $order $index]] || [launches_across [lindex $order $index]])} {
      incr index -1
    }
    if {$index < 0} {
      error "scan stitch: no flop of a $domain chain can end it"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list $domain $order]
  }
}

# STITCH
set port_buffer_cell BUFx4_ASAP7_75t_L
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain_index 0
foreach chain $chains {
  lassign $chain domain order

  set input [$block findBTerm "scan_in\[$chain_index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }

  # The port was tied low in the netlist: drop the tie and its buffers.
  set output [$block findBTerm "scan_out\[$chain_index\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} break
    set drivers [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    odb::dbNet_destroy $old
    set old NULL
    foreach driver $drivers {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
      odb::dbInst_destroy $driver
      if {[llength $inputs] == 1} { set old [lindex $inputs 0] }
    }
  }

  # Port buffers
  set buffers {}
  foreach {side name} [list in "scan_in\[$chain_index\]" out "scan_out\[$chain_index\]"] {
    set port [get_ports $name]
    lassign [port_location [$block findBTerm $name]] x y
    if {$side eq "in"} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
        -location [list $x $y] -buffer_name scan_in_buffer -net_name scan_in_buffered]
    } else {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
        -location [list $x $y] -buffer_name scan_out_buffer -net_name scan_out_buffered]
    }
    lappend buffers [get_full_name $buffer]
  }

  puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s  buffers %s" $chain_index $domain \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] [join $buffers { }]]
  incr chain_index
}
close $report
puts "scan stitch: [llength $chains] chains over $total flops, see scan_chains.rpt"

# CHAINS AGAINST THE CONSTRAINTS
# Each chain's ports must be timed against the clock of its flops.
set chain_index 0
foreach chain $chains {
  set domain [lindex $chain 0]
  # A new path search frees the paths of the one before, so each is read at once.
  set starts [find_timing_paths -from [get_ports "scan_in\[$chain_index\]"] -path_delay max -group_path_count 1]
  set input_clock [expr {[llength $starts] ? [get_name [get_property [lindex $starts 0] startpoint_clock]] : "none"}]
  set ends [find_timing_paths -to [get_ports "scan_out\[$chain_index\]"] -path_delay max -group_path_count 1]
  set output_clock [expr {[llength $ends] ? [get_name [get_property [lindex $ends 0] endpoint_clock]] : "none"}]
  if {$input_clock ne $domain || $output_clock ne $domain} {
    error "scan stitch: chain $chain_index holds $domain flops, but the constraints time scan_in\[$chain_index\]\
      against $input_clock and scan_out\[$chain_index\] against $output_clock"
  }
  incr chain_index
}

# SCAN ENABLE TREE
# scan_en now drives every scan flop. It is buffered here, so that the placed design that the checks
# read already carries the tree.
estimate_parasitics -placement
repair_design
