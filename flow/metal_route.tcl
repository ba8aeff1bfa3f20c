# METAL PATCH: ROUTE THE CHANGED NETS ALONE
# A scratch session on the patched DEF. Every net that the patch leaves alone becomes special, its wires
# turned into special wires, so that the router holds them as they are. A tapped net keeps its wires as
# its own special wires, and only its new pins stay on it here, with a block pin on its own wiring, so
# that the router adds a branch from the new pins to the old net. The changed nets are routed on the patch's
# layers; flow/metal_splice.tcl then copies their wiring into the start's DEF.
#   METAL_LEFS     technology, cell and memory LEFs
#   METAL_DEF      patched DEF from flow/metal_patch.tcl
#   METAL_NETS     its nets.txt
#   METAL_LAYERS   bottom and top routing layer of the patch
#   METAL_OUT      folder for routed.def and the router's reports
#   METAL_THREADS  threads
foreach lef $::env(METAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set out $::env(METAL_OUT)
lassign $::env(METAL_LAYERS) bottom top
set_thread_count $::env(METAL_THREADS)

# NETS OF THE PATCH
set changed {}
set tapped [dict create]
set list_file [open $::env(METAL_NETS)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  lassign $words kind name
  switch -- $kind {
    new - rerouted { lappend changed $name }
    tapped { dict set tapped $name [lrange $words 2 end] }
    default { error "metal route: unreadable line '$line'" }
  }
}
close $list_file

# Copy a net's wires into special wires of the same net, and drop the wires. For a tapped net a via down
# to the first metal keeps its cut and its upper pad only: each stands on an old pin, which the net does
# not hold here, and its small first-metal pad would read as a minimum-area fault. The cut stays as an
# obstruction, so that the router keeps its spacing to it.
proc freeze_wires {net {skip_pin_vias 0}} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
      set box [$via getBBox]
      if {$skip_pin_vias && [[$via getBottomLayer] getName] eq "M1"} {
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        foreach pad [$via getBoxes] {
          set layer [$pad getTechLayer]
          if {$layer eq [$via getBottomLayer]} continue
          set box [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
          if {[$layer getType] eq "CUT"} {
            odb::dbObstruction_create [$net getBlock] $layer {*}$box
          } else {
            odb::dbSBox_create $swire $layer {*}$box NONE
          }
        }
        incr count
        continue
      }
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed || [dict exists $tapped $name]} continue
  incr shapes [freeze_wires $net]
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special, $shapes shapes"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tapped net keeps only its new pins here, and gets a block pin on the piece of its own wiring on the
# patch's layers nearest them: the router runs the branch from the new pins to that piece.
set layers_of_patch {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= [[[[ord::get_db] getTech] findLayer $bottom] getRoutingLevel] && \
      $level <= [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel]} { lappend layers_of_patch [$layer getName] }
}

dict for {name pins} $tapped {
  set net [$block findNet $name]
  set new_iterms {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin - inst_name mterm
    lappend new_iterms [[$block findInst $inst_name] findITerm $mterm]
  }
  lassign [centre [[lindex $new_iterms 0] getInst]] px py
  set anchor ""
  set best 0
  set wire [$net getWire]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getName] ni $layers_of_patch} continue
    set x [expr {max([$shape xMin], min($px, [$shape xMax]))}]
    set y [expr {max([$shape yMin], min($py, [$shape yMax]))}]
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$anchor eq "" || $d < $best} {
      set anchor [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set best $d
    }
  }
  if {$anchor eq ""} { error "metal route: $name has no wire on [join $layers_of_patch {, }]" }
  freeze_wires $net 1
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_iterms} { $iterm disconnect }
  }
  lassign $anchor layer x1 y1 x2 y2
  set bterm [odb::dbBTerm_create $net "metal_branch_$name"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  puts "metal route: branch of $name from [join $pins {, }] to its [$layer getName] wire at\
    ([format %.3f [ord::dbu_to_microns $x1]], [format %.3f [ord::dbu_to_microns $y1]]) ([format %.2f [ord::dbu_to_microns $best]] um)"
}

# ROUTE
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out/route_drc.rpt -output_maze $out/maze.log -verbose 1
write_def $out/routed.def
