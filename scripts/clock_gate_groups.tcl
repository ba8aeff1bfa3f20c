# Usage: tclsh scripts/clock_gate_groups.tcl NETLIST.v [ACTIVITY.log]

source [file join [file dirname [info script]] instances.tcl]

set flop_cells {^(DFF|SDF)}
set gate_cells {^ICG}

proc fail {message} {
    puts stderr "clock_gate_groups: $message"
    exit 1
}

proc excerpt {statement} {
    regsub -all {\s+} $statement " " statement
    return [string range $statement 0 79]
}

# Register group of a flop instance: its path and name without the bit indices.
proc register_group {instance} {
    regsub {\$.*$} $instance {} name
    regsub {(\[\d+\])+$} $name {} name
    return $name
}

proc count_one {dictionary_name args} {
    upvar $dictionary_name dictionary
    set count [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}]
    dict set dictionary {*}$args [incr count]
}

proc collapsed {name} {
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

# Key of a simulation path among the given keys, found by dropping leading scopes of the bench.
proc match_path {path keys} {
    set parts [split $path .]
    for {set first 0} {$first < [llength $parts]} {incr first} {
        set key [join [lrange $parts $first end] .]
        if {[dict exists $keys $key]} { return $key }
    }
    return ""
}

lassign $argv netlist_path activity_path
if {$netlist_path eq "" || [llength $argv] > 2} {
    puts stderr "usage: tclsh scripts/clock_gate_groups.tcl NETLIST.v \[ACTIVITY.log\]"
    exit 2
}

# NETLIST
if {[catch {read_file $netlist_path} text]} { fail $text }
set text [strip_comments $text]

# cell, parameters, instance name, connections
set instance_pattern {^([A-Za-z_][\w$]*)\s+(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$}

set modules 0
set ended 0
set inputs {}
set aliases {}
set flops {}
set gates {}

foreach statement [split $text ";"] {
    set statement [string trim $statement]

    # endmodule has no semicolon, so it starts the statement that follows it
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} { incr ended }
    if {$statement eq ""} continue

    regexp {^\S+} $statement keyword
    switch -- $keyword {
        module {
            incr modules
            continue
        }
        input {
            regsub {^input\s+(\[\d+:\d+\]\s*)?} $statement {} names
            foreach name [split $names ,] { dict set inputs [string trim $name] 1 }
            continue
        }
        output - inout - wire - reg - tri - supply0 - supply1 {
            continue
        }
        assign {
            if {![regexp {^assign\s+(\S+)\s*=\s*(.*)$} $statement -> target source]} {
                fail "$netlist_path: cannot read \"[excerpt $statement]\""
            }
            set source [string trim $source]
            if {[regexp {^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$} $source]} { dict set aliases $target $source }
            continue
        }
    }

    if {![regexp $instance_pattern $statement -> cell -> instance connections]} {
        fail "$netlist_path: cannot read \"[excerpt $statement]\""
    }
    set instance [string trimleft $instance \\]
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $connections] {
        dict set pins $pin [string trim $net]
    }
    regsub -all {\.[A-Za-z_]\w*\s*\([^()]*\)} $connections {} rest
    if {[string trim $rest " \t\n,"] ne ""} {
        fail "$netlist_path: $instance: connections by position are not read"
    }

    if {[regexp $gate_cells $cell]} {
        foreach pin {CLK GCLK ENA} {
            if {![dict exists $pins $pin]} { fail "$netlist_path: clock gate $instance has no $pin pin" }
        }
        dict set gates $instance [dict create cell $cell clock [dict get $pins CLK] output [dict get $pins GCLK]]
    } elseif {[regexp $flop_cells $cell]} {
        if {![dict exists $pins CLK]} { fail "$netlist_path: flop $instance has no CLK pin" }
        dict set flops $instance [dict get $pins CLK]
    }
}

if {$modules != 1 || $ended != 1} {
    fail "$netlist_path: expected one flat module, read $modules module and $ended endmodule statements"
}
if {![dict size $flops]} { fail "$netlist_path: no flop found" }
if {![dict size $gates]} { fail "$netlist_path: no clock gate found" }

proc resolve {net} {
    set seen 0
    while {[dict exists $::aliases $net] && [incr seen] < 1000} { set net [dict get $::aliases $net] }
    return $net
}

# CLOCK OF EVERY FLOP
# A flop is gated when its clock net is the output of a clock gate. Any other clock net must be an
# input port, because a netlist with a clock tree would hide the gates behind its buffers.
set gate_of_net {}
dict for {gate info} $gates {
    dict set gate_of_net [resolve [dict get $info output]] $gate
}

proc root_clock {net} {
    set hops 0
    while {[dict exists $::gate_of_net $net] && [incr hops] < 100} {
        set net [resolve [dict get $::gates [dict get $::gate_of_net $net] clock]]
    }
    if {![dict exists $::inputs $net]} { return "" }
    return $net
}

set gated {}        ;# gate -> group -> flops
set ungated {}      ;# collapsed group -> instance group -> flops
set group_clock {}

dict for {flop net} $flops {
    set net [resolve $net]
    set group [register_group $flop]
    set clock [root_clock $net]
    if {$clock eq ""} {
        fail "$netlist_path: flop $flop is clocked by $net, which is neither an input port nor a clock gate's output"
    }
    if {[dict exists $gate_of_net $net]} {
        count_one gated [dict get $gate_of_net $net] $group
    } else {
        set key [collapsed $group]
        count_one ungated $key $group
        dict set group_clock $key $clock
    }
}

# ACTIVITY
# Lines of the probes: ACTIVITY gate PATH EDGES ENABLED, ACTIVITY register PATH EDGES LOADS.
set gate_share {}
set group_share {}

if {$activity_path ne ""} {
    if {[catch {read_file $activity_path} log]} { fail $log }
    set gate_keys {}
    dict for {gate info} $gates { dict set gate_keys [join [lrange [split $gate .] 0 end-1] .] $gate }
    set group_keys {}
    dict for {key members} $ungated {
        dict for {group count} $members { dict set group_keys $group 1 }
    }
    set lines 0
    foreach line [split $log \n] {
        if {![string match ACTIVITY* $line]} continue
        if {![regexp {^ACTIVITY (gate|register) (\S+) (\d+) (\d+)$} $line -> kind path edges count]} {
            fail "$activity_path: cannot read \"$line\""
        }
        if {$edges == 0} { fail "$activity_path: no clock edge counted for $path" }
        set share [expr {double($count) / $edges}]
        if {$kind eq "gate"} {
            set key [match_path $path $gate_keys]
            if {$key eq ""} { fail "$activity_path: $path is no clock gate of the netlist" }
            dict set gate_share [dict get $gate_keys $key] $share
        } else {
            set key [match_path $path $group_keys]
            if {$key eq ""} { fail "$activity_path: $path is no ungated register group of the netlist" }
            dict set group_share $key $share
        }
        incr lines
    }
    if {!$lines} { fail "$activity_path: no ACTIVITY line" }
    dict for {gate info} $gates {
        if {![dict exists $gate_share $gate]} { fail "$activity_path: no activity for clock gate $gate" }
    }
}

proc percent {value} {
    if {$value eq ""} { return - }
    return [format %.2f [expr {100.0 * $value}]]
}

# Mean, least and largest of the shares found for the given names, or dashes.
proc spread {shares names} {
    set values {}
    foreach name $names {
        if {[dict exists $shares $name]} { lappend values [dict get $shares $name] }
    }
    if {![llength $values]} { return [list - - -] }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set values [lsort -real $values]
    return [list [percent [expr {$sum / [llength $values]}]] [percent [lindex $values 0]] [percent [lindex $values end]]]
}

# CLOCK GATES
puts "CLOCK GATES (enable: % of clock edges with enable or test_enable high)"
puts [format "%-48s %-8s %6s %7s  %s" gate clock flops enable "register groups"]
set gate_total 0
foreach gate [lsort -dictionary [dict keys $gates]] {
    set clock [root_clock [resolve [dict get $gates $gate clock]]]
    set count 0
    set groups {}
    if {[dict exists $gated $gate]} {
        dict for {group flops_in} [dict get $gated $gate] {
            incr count $flops_in
            lappend groups "$group $flops_in"
        }
    }
    incr gate_total $count
    set share [expr {[dict exists $gate_share $gate] ? [dict get $gate_share $gate] : ""}]
    puts [format "%-48s %-8s %6d %7s  %s" $gate $clock $count [percent $share] [join [lsort -dictionary $groups] ", "]]
}

puts ""
puts "CLOCK GATES BY GENERATE LOOP"
puts [format "%-48s %9s %6s %7s %7s %7s  %s" gate instances flops mean least largest "register groups"]
set loops {}
foreach gate [dict keys $gates] { dict lappend loops [collapsed $gate] $gate }
foreach loop [lsort -dictionary [dict keys $loops]] {
    set members [dict get $loops $loop]
    set count 0
    set groups {}
    foreach gate $members {
        if {![dict exists $gated $gate]} continue
        dict for {group flops_in} [dict get $gated $gate] {
            incr count $flops_in
            dict incr groups [collapsed $group] $flops_in
        }
    }
    set listed {}
    dict for {group flops_in} $groups { lappend listed "$group $flops_in" }
    lassign [spread $gate_share $members] mean least largest
    puts [format "%-48s %9d %6d %7s %7s %7s  %s" $loop [llength $members] $count $mean $least $largest \
        [join [lsort -dictionary $listed] ", "]]
}

# UNGATED REGISTER GROUPS
puts ""
puts "UNGATED REGISTER GROUPS (load: % of clock edges that write a new value into an instance's group)"
puts [format "%-48s %-8s %9s %6s %7s %7s %7s" group clock instances flops mean least largest]
set rows {}
set ungated_total 0
dict for {key members} $ungated {
    set count 0
    dict for {group flops_in} $members { incr count $flops_in }
    incr ungated_total $count
    lappend rows [list $key $count]
}
foreach row [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $rows]] {
    lassign $row key count
    set members [dict keys [dict get $ungated $key]]
    lassign [spread $group_share $members] mean least largest
    puts [format "%-48s %-8s %9d %6d %7s %7s %7s" $key [dict get $group_clock $key] [llength $members] $count \
        $mean $least $largest]
}

puts ""
puts "flops [dict size $flops], behind [dict size $gates] clock gates $gate_total, ungated $ungated_total"
