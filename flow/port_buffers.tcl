# PORT BUFFERS AT THE PINS
# Each port's own buffer goes 1 um inside the core opposite its pin, and detailed placement legalises it
# there. Port buffering skips inputs under case analysis (scan_mode), which get a buffer here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_buffer_cell BUFx4_ASAP7_75t_L
set untreated {sch_clk cfg_clk}

proc pin_site {core inset bterm} {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

set moved 0
set inserted {}
set unconnected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $untreated} continue
  set net [$bterm getNet]
  set pins [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {![llength $pins]} {
    lappend unconnected $name
    continue
  }
  lassign [pin_site $core $inset $bterm] x y

  set buffer ""
  if {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { set buffer $inst }
  }
  if {$buffer eq ""} {
    set port [get_ports $name]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
        -location $location -buffer_name port_buffer -net_name port_buffered]
    } else {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
        -location $location -buffer_name port_buffer -net_name port_buffered]
    }
    # Timing repair removes a buffer on a net that case analysis holds constant, so it is kept.
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setDoNotTouch 1
    lappend inserted "$name ([$buffer getName])"
  }

  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr moved
}

puts "port buffers: $moved placed at their pins, [llength $inserted] inserted, [llength $unconnected] ports connect nothing"
foreach entry $inserted { puts "port buffers: inserted $entry" }
foreach entry $unconnected { puts "port buffers: unconnected $entry" }
