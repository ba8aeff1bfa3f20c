# SCAN FLOP SWAP
# odb refuses swapMaster between masters with different pin counts, so each flop is rebuilt under its
# own name with the same connections. Flops with an asynchronous set or reset have no scan twin and stay
# as they are: these are the reset synchronisers.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx\d_} $name]} {
    error "scan swap: [$inst getName] is a $name, which has only a Q output and no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    if {[$inst isBlock] || [string match ICG* $name] || ![[$inst getMaster] isSequential]} continue
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: no scan flop SDF${edge}x${size}_$suffix for [$inst getName]"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, [llength $kept] left out"
foreach entry $kept {
  puts "scan swap: not scanned $entry"
}

# The rebuilt flops lost the crossing exceptions that named them, so the constraints are read again.
read_sdc $::env(SCH_SDC_FILE)
