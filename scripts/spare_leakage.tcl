foreach name {LEAKAGE_LEFS LEAKAGE_LIBS LEAKAGE_DEF} {
  if {![info exists ::env($name)]} {
    puts "spare leakage: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "spare leakage: cannot read $path"
      exit 1
    }
  }
}

# DESIGN
foreach lef $::env(LEAKAGE_LEFS) { read_lef $lef }
foreach lib $::env(LEAKAGE_LIBS) { read_liberty $lib }
read_def $::env(LEAKAGE_DEF)

# LEAKAGE BY KIND
# Each cell's leakage from its Liberty view, in its tied state, summed by the kind in its name.
set kinds {}
set area {}
foreach inst [get_cells spare*] {
  set name [get_full_name $inst]
  if {![regexp {^spare_g\d+_(\w+)_\d+$} $name -> kind]} {
    puts "spare leakage: $name is no spare group cell"
    exit 1
  }
  set cell [get_property $inst ref_name]
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {$leakage eq ""} {
    puts "spare leakage: no leakage for $name"
    exit 1
  }
  dict incr count $kind
  dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + $leakage : $leakage}]
  dict set cells $kind $cell
}
if {![dict size $kinds]} {
  puts "spare leakage: no spare cells"
  exit 1
}
set total 0.0
foreach kind [lsort [dict keys $kinds]] {
  puts [format "spare leakage: %-12s %-22s %4d cells %10.3f nW" $kind [dict get $cells $kind] [dict get $count $kind] \
    [expr {[dict get $kinds $kind] * 1e9}]]
  set total [expr {$total + [dict get $kinds $kind]}]
}
puts [format "spare leakage: total %.3f nW" [expr {$total * 1e9}]]
