# Usage: tclsh scripts/check_slvt_share.tcl NETLIST.v|DESIGN.def ...
# Counts leaf instances by threshold flavour. Fill, decap and tap cells are physical only and are left out.

set limit_percent 28.0
set physical_only {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)\w*_ASAP7_75t_}
set standard_cell {_ASAP7_75t_(L|R|SL|SRAM)$}
set macro_cell {^(fakeram|fakeregfile)}
set slvt_cell {_ASAP7_75t_SL$}

source [file join [file dirname [info script]] instances.tcl]

if {![llength $argv]} {
    puts stderr "usage: tclsh scripts/check_slvt_share.tcl NETLIST.v|DESIGN.def ..."
    exit 2
}

set failed 0
foreach path $argv {
    if {[catch {
        set text [read_file $path]
        if {[regexp {\.def(\.gz)?$} $path]} {
            set pairs [def_instances $text]
        } else {
            set pairs [netlist_instances $text]
        }
    } message]} {
        puts stderr "check_slvt_share: $path: $message"
        exit 1
    }

    set counted 0
    set slvt 0
    set spares 0
    set other {}
    foreach {name cell} $pairs {
        if {[regexp $physical_only $cell]} continue
        if {[regexp $standard_cell $cell] || [regexp $macro_cell $cell]} {
            incr counted
            if {[regexp $slvt_cell $cell]} { incr slvt }
            if {[string match spare* $name]} { incr spares }
        } else {
            dict incr other $cell
        }
    }
    if {[dict size $other]} {
        puts stderr "check_slvt_share: $path: cells of no known library: [dict keys $other]"
        exit 1
    }
    if {!$counted} {
        puts stderr "check_slvt_share: $path: no instance found"
        exit 1
    }

    set share [expr {100.0 * $slvt / $counted}]
    puts [format "check_slvt_share: %s: %d of %d instances SLVT (%.1f%%, limit %.1f%%)" $path $slvt $counted $share $limit_percent]
    if {$spares} {
        puts [format "check_slvt_share: %s: %.2f%% with the %d spare cells, %.2f%% of the %d instances without them" \
            $path $share $spares [expr {100.0 * $slvt / ($counted - $spares)}] [expr {$counted - $spares}]]
    }
    if {$share > $limit_percent} { set failed 1 }
}
exit $failed
