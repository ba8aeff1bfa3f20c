foreach name {SCAN_LEFS SCAN_DEF SCAN_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "scan_flush: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SCAN_LEFS) $::env(SCAN_DEF)] {
  if {![file readable $path]} {
    puts stderr "scan_flush: cannot read $path"
    exit 1
  }
}

foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

# Buffers, delay cells and inverters that hold repair may have put on a link.
proc link_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB\d)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  return ""
}

# Every scan input or scan output reached from a net through link cells, with the inverters passed.
proc link_ends {net} {
  set ends {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ends [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend ends [list flop $inst $inversions] }
        continue
      }
      set kind [link_cell $inst]
      if {$kind eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet] [expr {$inversions + ($kind eq "inverter")}]
        }
      }
    }
  }
  return $ends
}

# CHAINS FROM THE LAYOUT
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {![llength $inputs]} {
  puts stderr "scan_flush: the layout has no scan_in port"
  exit 1
}

set problems {}
set chains {}
set on_chain {}
foreach input $inputs {
  if {![regexp {\[(\d+)\]$} $input -> index]} {
    lappend problems "$input is not a bit of a bus"
    continue
  }
  set net [[$block findBTerm $input] getNet]
  set members {}
  set parities {}
  set inverters 0
  set output ""
  while {1} {
    set ends [link_ends $net]
    if {[llength $ends] != 1} {
      set from [expr {[llength $members] ? [[lindex $members end] getName] : $input}]
      lappend problems "chain $index: [llength $ends] scan loads after $from"
      break
    }
    lassign [lindex $ends 0] kind object inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      set output [$object getName]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend problems "chain $index: [$object getName] is reached twice"
      break
    }
    dict set on_chain [$object getName] $index
    lappend members $object
    lappend parities [expr {([llength $members] + $inverters) % 2}]
    set net [[$object findITerm QN] getNet]
  }
  if {$output ne "" && $output ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at $output"
  }
  lappend chains [list $index [llength $members] $inverters $members $parities]
}

# Spare flops stay off the chains with D, SI and SE on a tie low and QN open.
proc tied_low {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  expr {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]}
}

set unchained {}
set spares 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $on_chain [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {[string match spare* [$inst getName]] && [tied_low $inst D] && [tied_low $inst SI] && [tied_low $inst SE]
      && ($output eq "NULL" || [llength [$output getITerms]] == 1)} {
    incr spares
  } else {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan flops on no chain, such as [lindex $unchained 0]"
}

# Each SDFH link inverts, since the next flop's SI takes the QN of the one before.
file mkdir $::env(SCAN_OUT)
set report [open [file join $::env(SCAN_OUT) chains.rpt] w]
set lengths {}
set inverted {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index length inverters members parities
  set inversion [expr {($length + $inverters) % 2}]
  lappend lengths $length
  lappend inverted $inversion
  set line [format "chain %2d  %5d flops  %2d inverters  %s" $index $length $inverters \
    [expr {$inversion ? "inverted" : "true"}]]
  puts $line
  puts $report $line
  foreach inst $members { puts $report "  [$inst getName]" }
}
close $report

set indices [lsort -integer [lmap chain $chains { lindex $chain 0 }]]
for {set index 0} {$index < [llength $indices]} {incr index} {
  if {[lindex $indices $index] != $index} {
    lappend problems "the scan inputs are not numbered 0 to [expr {[llength $indices] - 1}]"
    break
  }
}
foreach problem $problems { puts stderr "scan_flush: $problem" }
if {[llength $problems]} {
  exit 1
}

# The chains for the testbench, in scan_in order.
set package [open [file join $::env(SCAN_OUT) scan_chains_pkg.sv] w]
puts $package "package scan_chains_pkg;"
puts $package "  localparam int CHAINS = [llength $lengths];"
puts $package "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $package "  localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
puts $package "endpackage"
close $package

# Probes on the first, middle and last flop of each chain check the order at those places. Each one
# reads the flop's QN by its name in the netlist, where the DEF's escapes are dropped.
set probes {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index length inverters members parities
  foreach position [lsort -unique -integer [list 1 [expr {($length + 1) / 2}] $length]] {
    set name [string map {\\ {}} [[lindex $members $position-1] getName]]
    lappend probes [list $index $position [lindex $parities $position-1] $name]
  }
}
set include [open [file join $::env(SCAN_OUT) scan_probes.svh] w]
puts $include "localparam int PROBES = [llength $probes];"
puts $include "localparam int PROBE_CHAIN \[PROBES\] = '{[join [lmap probe $probes { lindex $probe 0 }] {, }]};"
puts $include "localparam int PROBE_POSITION \[PROBES\] = '{[join [lmap probe $probes { lindex $probe 1 }] {, }]};"
puts $include "localparam bit PROBE_INVERTED \[PROBES\] = '{[join [lmap probe $probes { lindex $probe 2 }] {, }]};"
puts $include "wire \[PROBES-1:0\] probe;"
set number 0
foreach probe $probes {
  puts $include "assign probe\[$number\] = dut.\\[lindex $probe 3] .QN;"
  incr number
}
close $include
puts "scan_flush: [llength $chains] chains over [dict size $on_chain] flops, $spares spare flops off the chains"
