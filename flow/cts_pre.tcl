# CLOCK WIRES
# The platform's clock wire estimate is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5

# MEMORY CLOCK GATES
# The tree builder would give the memories a tree of their own, clocked well before the flops. Each memory
# clock pin is driven by a clock gate of its own, whose clock pin is taken off the clock net here and hung
# on the register tree after it is built.
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$net eq "NULL" || $lib_pin eq "" || ![get_property $lib_pin is_clock]} continue

    set gate ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set gate [$term getInst]
      } else {
        incr loads
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || $loads != 1 || [llength [$net getBTerms]]} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    lappend ::memory_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
      [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "clock tree: [llength $::memory_clock_gates] memory clock gates taken off their nets"

# PORT BUFFERS STAY AT THEIR PINS
# Repair after the tree moves cells off the supply rails that sag most, and took a column report buffer
# 17 um away from its pin. Each port's own buffer is fixed where detailed placement left it.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  incr port_buffers
}
puts "clock tree: $port_buffers port buffers fixed in place"
