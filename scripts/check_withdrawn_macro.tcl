# Usage: tclsh scripts/check_withdrawn_macro.tcl NETLIST.v|DESIGN.def ...
#        openroad -exit -no_init -db DESIGN.odb scripts/check_withdrawn_macro.tcl
# Fails when any input holds an instance of a memory shape that the release withdrew.

set withdrawn {fakeregfile_128x64}

source [file join [file dirname [info script]] instances.tcl]

set sources {}
if {[info commands ::ord::get_db] ne ""} {
    set chip [[ord::get_db] getChip]
    if {$chip eq "NULL"} {
        puts stderr "check_withdrawn_macro: no database is loaded"
        exit 1
    }
    set pairs {}
    foreach inst [[$chip getBlock] getInsts] { lappend pairs [$inst getName] [[$inst getMaster] getName] }
    lappend sources database $pairs
} else {
    if {![llength $argv]} {
        puts stderr "usage: tclsh scripts/check_withdrawn_macro.tcl NETLIST.v|DESIGN.def ..."
        exit 2
    }
    foreach path $argv {
        if {[string match *.odb $path]} {
            puts stderr "check_withdrawn_macro: $path needs the layout tool: run it with -db $path and this script, or give a DEF"
            exit 1
        }
        if {[catch {
            set text [read_file $path]
            if {[regexp {\.def(\.gz)?$} $path]} {
                set pairs [def_instances $text]
            } else {
                set pairs [netlist_instances $text]
            }
        } message]} {
            puts stderr "check_withdrawn_macro: $path: $message"
            exit 1
        }
        if {![llength $pairs]} {
            puts stderr "check_withdrawn_macro: $path: no instance found"
            exit 1
        }
        lappend sources $path $pairs
    }
}

set failed 0
foreach {source pairs} $sources {
    set hits 0
    foreach {name cell} $pairs {
        if {$cell in $withdrawn} {
            puts "check_withdrawn_macro: $source: $name is a $cell"
            incr hits
        }
    }
    puts "check_withdrawn_macro: $source: [expr {[llength $pairs] / 2}] instances, $hits of a withdrawn shape"
    if {$hits} { set failed 1 }
}
exit $failed
