# METAL PATCH: CONNECT SPARE CELLS
# Reads the start's routed database and a patch list, maps each gate of the list onto the nearest free
# spare of its kind in the register groups, and connects it. No cell is added, removed, moved or resized.
# Nets that lose a pin lose their wires too and are routed again by flow/metal_route.tcl; nets that only
# gain a pin keep their wires and get a branch.
#   METAL_DB      start database (release 1.2's 6_final.odb)
#   METAL_PATCH   gate list (flow/metal/*.patch)
#   METAL_SPARES  the spares that the list takes, committed beside it; the mapping must give the same
#   METAL_OUT     folder for patched.odb, patched.def, nets.txt and spares.txt
read_db $::env(METAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(METAL_OUT)

proc um {value} { ord::dbu_to_microns $value }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "metal patch: no instance $name" }
  return $inst
}

# PATCH LIST
set allowed {}
set gates {}
set moves {}
set patch [open $::env(METAL_PATCH)]
foreach line [split [read $patch] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    layers { set allowed [lrange $words 1 end] }
    gate {
      lassign $words - name kind keyword near
      if {$keyword ne "near"} { error "metal patch: gate $name has no 'near'" }
      set pins {}
      foreach pair [lrange $words 5 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair - pin net]} { error "metal patch: unreadable pin '$pair' of $name" }
        lappend pins $pin $net
      }
      lappend gates [list $name $kind $near $pins]
    }
    move {
      lassign $words - inst pin net
      lappend moves [list $inst $pin $net]
    }
    default { error "metal patch: unreadable line '$line'" }
  }
}
close $patch
if {![llength $allowed] || ![llength $gates]} { error "metal patch: no layers or no gates in $::env(METAL_PATCH)" }

# Metal layers that the patch may change, with the cut layer below each (its vias down to the pins).
set allowed_layers $allowed
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] ne "CUT"} continue
  set upper [$tech_layer getUpperLayer]
  if {$upper ne "NULL" && $upper ne "" && [$upper getName] in $allowed} { lappend allowed_layers [$tech_layer getName] }
}
set allowed_layers [lsort -unique $allowed_layers]
puts "metal patch: layers of the plan [join $allowed_layers {, }]"

# Layers that a net's wires use: routing layers, and the cut layers of its vias.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return {} }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} { set via [[$shape getVia] getTechVia] }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} { lappend layers [$layer getName] }
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc outside_plan {net} {
  set extra {}
  foreach layer [wire_layers $net] {
    if {$layer ni $::allowed_layers} { lappend extra $layer }
  }
  return $extra
}

# SPARES
# A spare is spare_gNN_KIND_I. The register groups are those with cfg_clk flops. A spare is free while it
# is dont_touch, every input is on a tie net of its group and its output is open.
# Kind: the name part and the cell, as flow/spares.tcl makes them.
set kinds {
  inv   {inv      INVx1_ASAP7_75t_L}
  nand2 {nand2    NAND2x1_ASAP7_75t_L}
  nor2  {nor2     NOR2x1_ASAP7_75t_L}
  xor2  {xor2     XOR2x2_ASAP7_75t_L}
  buf   {buf      BUFx2_ASAP7_75t_L}
  aoi21 {aoi21    AOI21x1_ASAP7_75t_L}
  oai21 {oai21    OAI21x1_ASAP7_75t_L}
  aoi22 {aoi22    AOI22x1_ASAP7_75t_L}
  oai22 {oai22    OAI22x1_ASAP7_75t_L}
  ao22  {ao22     AO22x1_ASAP7_75t_L}
  tiehi {tie_high TIEHIx1_ASAP7_75t_L}
}
set register_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_cfg_flop_\d+$} [$inst getName] - group]} { lappend register_groups $group }
}
set register_groups [lsort -unique $register_groups]
if {[llength $register_groups] != 10} { error "metal patch: [llength $register_groups] register groups, expected 10" }

proc free_spare {inst} {
  if {![$inst isDoNotTouch]} { return 0 }
  regexp {^spare_(g\d+)_} [$inst getName] - group
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} continue
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && $net ne ""} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || $net eq "" || ![string match "spare_${group}_tie_*" [$net getName]]} { return 0 }
    }
  }
  return 1
}

# Tie nets that the spare's inputs leave, which are routed again.
proc tie_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} { lappend nets $net }
  }
  lsort -unique $nets
}

set taken {}
set chosen [dict create]
set report [open $out/spares.txt w]
puts $report "# gate kind spare group distance_um (from its 'near' cell)"
foreach gate $gates {
  lassign $gate name kind near pins
  if {![dict exists $kinds $kind]} { error "metal patch: unknown kind $kind of $name" }
  lassign [dict get $kinds $kind] token master
  if {[dict exists $chosen $near]} {
    set anchor [dict get $chosen $near]
  } else {
    set anchor [find_inst $near]
  }
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(g\\d+)_${token}_\\d+\$" [$inst getName] - group]} continue
    if {$group ni $register_groups} continue
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getName] in $taken || ![free_spare $inst]} continue
    # Cutting a pin off a tie net routes that net again: only tie nets on the patch's layers qualify.
    set off_plan 0
    foreach net [tie_nets $inst] {
      if {[llength [outside_plan $net]]} { set off_plan 1 }
    }
    if {$off_plan} continue
    set d [distance $inst $anchor]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { error "metal patch: no free $kind spare for $name" }
  lappend taken [$best getName]
  dict set chosen $name $best
  regexp {^spare_(g\d+)_} [$best getName] - group
  puts $report [format "%-12s %-6s %-20s %-4s %.2f" $name $kind [$best getName] $group [um $best_distance]]
  puts "metal patch: $name -> [$best getName] ([format %.2f [um $best_distance]] um from [$anchor getName])"
}
close $report

# The committed spare list must agree with the mapping.
set expected [dict create]
set list_file [open $::env(METAL_SPARES)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [regexp -all -inline {\S+} $line] name - spare
  dict set expected $name $spare
}
close $list_file
set mismatches 0
foreach gate $gates {
  set name [lindex $gate 0]
  set spare [[dict get $chosen $name] getName]
  if {![dict exists $expected $name] || [dict get $expected $name] ne $spare} {
    puts "metal patch: $name maps to $spare, the committed list says [expr {[dict exists $expected $name] ? [dict get $expected $name] : {nothing}}]"
    incr mismatches
  }
}
if {[dict size $expected] != [llength $gates]} { incr mismatches }
if {$mismatches} { error "metal patch: the mapping differs from $::env(METAL_SPARES)" }

# CONNECT
set created {}
set losing {}
set gaining [dict create]

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::created $name
  }
  return $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
    lappend ::losing [$old getName]
  }
  $iterm connect $net
  if {[$net getName] ni $::created} {
    dict lappend ::gaining [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

foreach gate $gates {
  lassign $gate name kind near pins
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "metal patch: [$inst getName] has no pin $pin" }
    attach $iterm [net_named $net_name]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$iterm isInputSignal] && [string match "spare_*_tie_*" [[$iterm getNet] getName]]} {
      error "metal patch: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie net"
    }
  }
}
foreach move $moves {
  lassign $move inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  attach $iterm [net_named $net_name]
}

# Nets that lost a pin are routed again; the plan allows that only on its own layers.
set rerouted [lsort -unique $losing]
foreach name $rerouted {
  set net [$block findNet $name]
  set extra [outside_plan $net]
  if {[llength $extra]} { error "metal patch: $name loses a pin and has wires on [join $extra {, }], outside the plan" }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
set nets [open $out/nets.txt w]
puts $nets "# kind net \[new pins of a tapped net\]"
foreach name [lsort $created] { puts $nets "new $name" }
foreach name $rerouted { puts $nets "rerouted $name" }
foreach name [lsort [dict keys $gaining]] {
  if {$name in $rerouted || $name in $created} continue
  puts $nets "tapped $name [dict get $gaining $name]"
}
close $nets
puts "metal patch: [llength $gates] gates, [llength $created] new nets, [llength $rerouted] nets routed again"

# The DEF carries no dont_touch: keep the list for the database of the spliced DEF.
set keep [open $out/dont_touch.txt w]
puts $keep "# kind name: dont_touch after the patch"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $keep [list inst [$inst getName]] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $keep [list net [$net getName]] }
}
close $keep

write_db $out/patched.odb
write_def $out/patched.def
