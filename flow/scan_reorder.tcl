# CHAIN ORDER BY CLOCK TREE
# The stitch orders the chains by location before the tree exists, so neighbours in a chain hang on
# different leaves and each such shift link needs hold padding for the skew and derate between them.
# Now each domain's flops are taken again in the order of a walk down its clock tree: whole leaves one
# after another, siblings next to each other, and at each branch the later clock arrival first. A link
# between leaves then mostly joins two branches of one buffer and launches no earlier than it captures.
# The domain's flops are cut into its chains again with lengths within one flop, and each chain keeps
# one of the domain's old last flops, since those were chosen to drive scan_out safely.
set block [ord::get_db_block]

proc load_iterms {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc chain_flop {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]] ? $inst : ""}
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ARRIVALS AFTER THE TREE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {inst} {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  expr {$path eq "NULL" ? 0.0 : [$path arrival]}
}

# TRACE THE CHAINS
set chains {}
set chain_index 0
set link_buffers {}
while {[set input [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  set head ""
  foreach iterm [load_iterms [$input getNet]] {
    set head [output_net [$iterm getInst]]
  }
  if {$head eq "" || $head eq "NULL"} {
    error "scan order: no buffer behind scan_in\[$chain_index\]"
  }
  set order {}
  set net $head
  set tail ""
  while {1} {
    set next ""
    set through ""
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      set flop [chain_flop $iterm]
      if {$flop ne ""} {
        set next $flop
      } elseif {[string match scan_out_buffer* [$inst getName]]} {
        set tail $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set through $inst
      }
    }
    if {$next eq "" && $tail eq "" && $through ne ""} {
      # A buffer that placement repair put on a long link goes when the link is rewired, unless it
      # also drives logic (repair buffers a flop output for its functional loads and the next scan input).
      lappend link_buffers $through
      set net [output_net $through]
      continue
    }
    if {$next eq ""} break
    lappend order $next
    set net [[$next findITerm QN] getNet]
    if {[llength $order] > 100000} { error "scan order: chain $chain_index does not end" }
  }
  if {$tail eq "" || ![llength $order]} {
    error "scan order: chain $chain_index does not reach its scan_out buffer"
  }
  lappend chains [dict create index $chain_index head $head tail $tail flops $order]
  incr chain_index
}

# Chains that share a clock root form one domain.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set above NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        set name [[$iterm getMTerm] getName]
        if {[string match ICG* [[$driver getMaster] getName]] && $name ne "CLK"} continue
        set above [$iterm getNet]
      }
    }
    if {$above eq "NULL"} break
    set net $above
  }
  error "scan order: no clock port above [$net getName]"
}

set domains {}
foreach chain $chains {
  set root [clock_root [[[lindex [dict get $chain flops] 0] findITerm CLK] getNet]]
  dict lappend domains [$root getName] $chain
}

# WALK DOWN THE TREE
# Items on a net are its chained flops and the nets that its buffers and clock gates drive, by arrival,
# latest first. A leaf's flops follow each other by distance.
proc subtree_order {net} {
  set items {}
  set flops {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists ::chained([$inst getName])] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match INV* $master] || \
        ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        set order [subtree_order $below]
        if {[llength $order]} {
          set mean [expr {[tcl::mathop::+ {*}[lmap flop $order { set ::arrival([$flop getName]) }]] / [llength $order]}]
          lappend items [list $mean $order]
        }
      }
    }
  }
  if {[llength $flops]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { set ::arrival([$flop getName]) }]] / [llength $flops]}]
    lappend items [list $mean [nearest_walk $flops]]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $items] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

proc nearest_walk {flops} {
  set left [lsort -integer -index 1 [lmap flop $flops { concat $flop [location $flop] }]]
  set walk {}
  lassign [lindex $left 0] current x y
  set left [lrange $left 1 end]
  lappend walk $current
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] current x y
    set left [lreplace $left $best $best]
    lappend walk $current
  }
  return $walk
}

# NEW CHAINS
set links_before 0
set links_after 0
set new_chains {}
dict for {root_name members} $domains {
  array unset ::chained
  array unset ::arrival
  set tails {}
  foreach chain $members {
    set flops [dict get $chain flops]
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
      if {[clock_leaf $previous] ne [clock_leaf $flop]} { incr links_before }
    }
    foreach flop [lrange $flops 0 end-1] {
      set ::chained([$flop getName]) 1
      set ::arrival([$flop getName]) [clock_arrival $flop]
    }
    lappend tails [lindex $flops end]
  }
  set walk [subtree_order [$block findNet $root_name]]
  if {[llength $walk] != [array size ::chained]} {
    error "scan order: the walk down $root_name reached [llength $walk] of [array size ::chained] flops"
  }

  set count [llength $members]
  set size [llength $walk]
  set index 0
  foreach chain $members {
    set first [expr {$index * $size / $count}]
    set last [expr {($index + 1) * $size / $count - 1}]
    set flops [lrange $walk $first $last]
    lassign [location [lindex $flops end]] x y
    set best 0
    set best_distance ""
    set position 0
    foreach tail $tails {
      lassign [location $tail] tail_x tail_y
      set distance [expr {abs($tail_x - $x) + abs($tail_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lappend flops [lindex $tails $best]
    set tails [lreplace $tails $best $best]
    dict set chain new $flops
    lappend new_chains $chain
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
      if {[clock_leaf $previous] ne [clock_leaf $flop]} { incr links_after }
    }
    incr index
  }
}

# REWIRE
foreach chain $new_chains {
  foreach flop [dict get $chain flops] { [$flop findITerm SI] disconnect }
  [dict get $chain tail] disconnect
}
set kept_buffers 0
foreach buffer $link_buffers {
  set output [output_net $buffer]
  if {$output ne "NULL" && ([llength [load_iterms $output]] || [llength [$output getBTerms]])} {
    incr kept_buffers
    continue
  }
  odb::dbInst_destroy $buffer
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}
foreach chain $new_chains {
  set net [dict get $chain head]
  foreach flop [dict get $chain new] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [dict get $chain tail] connect $net
  puts [format "scan order: chain %2d %5d flops, from %d" [dict get $chain index] [llength [dict get $chain new]] \
    [llength [dict get $chain flops]]]
}
puts "scan order: [llength $new_chains] chains in [dict size $domains] domains, links across clock leaves\
  $links_before before and $links_after after, [expr {[llength $link_buffers] - $kept_buffers}] link buffers removed,\
  $kept_buffers kept for their other loads"
