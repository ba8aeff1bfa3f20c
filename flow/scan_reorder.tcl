# CHAIN ORDER BY CLOCK LEAF
# The stitch orders each chain by location before the tree exists, so neighbours in a chain often hang on
# different leaves, and every such shift link needs hold padding for the skew and derate between them.
# Now that the leaves exist, each chain keeps its flops and its last flop but takes them leaf by leaf.
# Leaves follow the chain's old course (mean position in the old order) and keep their old order inside.
set block [ord::get_db_block]

proc load_iterms {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc chain_flop {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]] ? $inst : ""}
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

set links_before 0
set links_after 0
set removed 0
set chain_index 0
while {[set input [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  # Trace the chain from the buffer behind its scan_in pin.
  set head ""
  foreach iterm [load_iterms [$input getNet]] {
    set buffer [$iterm getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} { set head [$output getNet] }
    }
  }
  if {$head eq ""} {
    error "scan order: no buffer behind scan_in\[$chain_index\]"
  }
  set order {}
  set link_buffers {}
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
      # A buffer that placement repair put on a long link: it goes when the link is rewired.
      lappend link_buffers $through
      foreach output [$through getITerms] {
        if {[$output isOutputSignal]} { set net [$output getNet] }
      }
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

  # New order: leaves by the mean index of their flops, the last flop kept last.
  set last [lindex $order end]
  set groups {}
  set index 0
  foreach flop [lrange $order 0 end-1] {
    dict lappend groups [clock_leaf $flop] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap entry $members { lindex $entry 1 }]]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend new_order {*}[lindex $entry 1]
  }
  lappend new_order $last

  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[clock_leaf $previous] ne [clock_leaf $flop]} { incr links_before }
  }
  foreach previous [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
    if {[clock_leaf $previous] ne [clock_leaf $flop]} { incr links_after }
  }

  # Rewire the scan inputs and the scan_out buffer.
  foreach flop $order { [$flop findITerm SI] disconnect }
  $tail disconnect
  set net $head
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net
  foreach buffer $link_buffers {
    set nets [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $buffer
    foreach output $nets {
      if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
  }
  incr removed [llength $link_buffers]
  incr chain_index
}
puts "scan order: $chain_index chains, links across clock leaves $links_before before and $links_after after,\
  $removed link buffers removed"
