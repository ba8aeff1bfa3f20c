# Usage: tclsh scripts/drop_output_ports.tcl IN.v OUT.v TOP PORT...
# Copies a flat netlist with the named output ports of TOP turned into internal wires.

lassign $argv source target top
set ports [lrange $argv 3 end]
if {![llength $ports]} {
    puts stderr "usage: tclsh scripts/drop_output_ports.tcl IN.v OUT.v TOP PORT..."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text whole header]} {
    puts stderr "drop_output_ports: no module $top in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "drop_output_ports: $top has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]
    set pattern "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\])?\\s*$port\\s*;)"
    if {![regsub $pattern $text {\1wire\2} text]} {
        puts stderr "drop_output_ports: no output declaration of $port"
        exit 1
    }
}

regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text whole header
set text [string replace $text {*}$header [join $names ", "]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
