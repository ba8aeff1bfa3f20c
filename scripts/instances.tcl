# Comments and attributes of a Verilog netlist.
proc strip_comments {text} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all -line {//.*$} $text {} text
    return $text
}

# Instance name and cell of every instance statement in a Verilog netlist.
proc netlist_instances {text} {
    set found {}
    foreach statement [split [strip_comments $text] ";"] {
        if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $statement -> cell params name]} {
            if {$cell in {module endmodule input output inout wire reg assign supply0 supply1 tri}} continue
            lappend found $name $cell
        }
    }
    return $found
}

# Instance name and cell of every component of a DEF.
proc def_instances {text} {
    set start [string first "\nCOMPONENTS " $text]
    set stop [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $stop < $start} {
        error "no COMPONENTS section"
    }
    set found {}
    set count -1
    foreach line [split [string range $text $start $stop] \n] {
        if {[regexp {^COMPONENTS\s+(\d+)} $line -> count]} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} { lappend found $name $cell }
    }
    if {[llength $found] / 2 != $count} {
        error "COMPONENTS says $count, [expr {[llength $found] / 2}] read"
    }
    return $found
}

proc read_file {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path"]
    } else {
        set channel [open $path]
    }
    set text [read $channel]
    close $channel
    return $text
}
