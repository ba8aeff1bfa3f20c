# Usage: tclsh scripts/memories.tcl OUT_DIR MACRO...
# Builds the run-time macro views of the memory release from the installed ASAP7 platform.

set withdrawn {fakeregfile_128x64}
set macro_pattern {^(fakeram|fakeregfile)}

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scripts/memories.tcl OUT_DIR MACRO..."
    exit 2
}
set out [lindex $argv 0]
set wanted [lrange $argv 1 end]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "memories: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# KIT VIEWS
set views [dict create]
foreach {kind pattern} [list lef lef/*.lef lib lib/NLDM/*.lib gds gds/*.gds] {
    foreach path [lsort [glob -nocomplain -directory $platform {*}$pattern]] {
        set name [file rootname [file tail $path]]
        if {![regexp $macro_pattern $name]} continue
        dict set views $name $kind $path
    }
}
if {![dict size $views]} {
    puts stderr "memories: no macro views under $platform"
    exit 1
}

# RELEASE
set release [dict create]
dict for {name kinds} $views {
    if {$name in $withdrawn} {
        puts "memories: $name is withdrawn and left out"
        continue
    }
    dict set release $name $kinds
}
foreach name $wanted {
    if {$name in $withdrawn} {
        puts stderr "memories: $name is withdrawn from the release"
        exit 1
    }
    if {![dict exists $release $name lef] || ![dict exists $release $name lib]} {
        puts stderr "memories: $name lacks a LEF or Liberty view in the release"
        exit 1
    }
}

# RUN-TIME COPIES
file delete -force $out
foreach kind {lef lib gds} { file mkdir [file join $out $kind] }
set listing [open [file join $out release.txt] w]
dict for {name kinds} $release {
    set copied {}
    dict for {kind path} $kinds {
        set target [file join $out $kind [file tail $path]]
        file copy $path $target
        dict set release $name $kind [file normalize $target]
        lappend copied $kind
    }
    puts $listing "$name [join $copied ,]"
}
close $listing

# VIEWS OF THE DESIGN
set lefs {}
set libs {}
set gds {}
foreach name $wanted {
    lappend lefs [dict get $release $name lef]
    lappend libs [dict get $release $name lib]
    if {[dict exists $release $name gds]} { lappend gds [dict get $release $name gds] }
}
set fragment [open [file join $out macros.mk] w]
puts $fragment "MACRO_NAMES := $wanted"
puts $fragment "MACRO_LEFS := $lefs"
puts $fragment "MACRO_LIBS := $libs"
puts $fragment "MACRO_GDS := $gds"
close $fragment

foreach name $withdrawn {
    if {[llength [glob -nocomplain -directory $out */$name.*]]} {
        puts stderr "memories: a view of $name reached $out"
        exit 1
    }
}
puts "memories: [dict size $release] macros in the release, [llength $wanted] used, views in $out"
