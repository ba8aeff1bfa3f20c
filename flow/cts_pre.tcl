# CLOCK WIRES
# The platform's clock wire estimate is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well before the flops. They are
# taken off the clock net here and hung on the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$net eq "NULL" || $lib_pin eq "" || ![get_property $lib_pin is_clock]} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off their nets"
