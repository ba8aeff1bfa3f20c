# ROUTED DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The dont-use list lives in no database: without it, repair took the barred HB1xp67 for hold.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin [expr {[info exists ::env(ECO_HOLD_SLACK_MARGIN)] ? $::env(ECO_HOLD_SLACK_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
# Options of the router's own that keep cells in place and pad only the ends that miss, if it has them.
set setup_options [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# SIGN-OFF CONSTRAINTS BY MODE
# Each mode gets a slow and a fast scene. Port budgets count from the mean clock arrival of the built
# tree, as at sign-off.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set ::clock_tree_built 1
set modes {func shift capture}
foreach mode $modes {
  read_sdc -mode $mode $constraints/lyrebird_sch_$mode.sdc
}

# In shift mode scan_en holds the clock gates' test enables at 1. This timer still passes the rising edge
# through the kit's gates there (OpenSTA does not), so the shift scenes clock every register. The scan scene
# reads the flow's own copy of the constraints, which leaves scan_en free, as the tree's repair did.
read_sdc -mode scan $::env(SCH_SDC_FILE)

proc corner_libraries {tag} {
  lmap lib [get_libs *] {
    set file [get_property $lib filename]
    expr {[string match *_${tag}_* [file tail $file]] || [string match *fakeregfile* $file] ? [get_name $lib] : [continue]}
  }
}

# PARASITICS
# The kit has one rule set for every corner, so the one extraction is read for each corner, and under a
# name for the scenes of the test modes.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_spef -name routed $spef
}

extract before
foreach mode [lrange $modes 1 end] {
  define_scene ${mode}_slow -mode $mode -liberty [corner_libraries SS] -spef routed
  define_scene ${mode}_fast -mode $mode -liberty [corner_libraries FF] -spef routed
}
define_scene scan_fast -mode scan -liberty [corner_libraries FF] -spef routed
set scenes [lmap scene [get_scenes] { $scene name }]

# FIGURES
proc figures {tag} {
  global scenes report
  set figures {}
  foreach scene $scenes {
    dict set figures $scene [list \
      [expr {[worst_slack -max -scene $scene]}] [expr {[total_negative_slack -max -scene $scene]}] \
      [expr {[worst_slack -min -scene $scene]}] [expr {[total_negative_slack -min -scene $scene]}]]
  }
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set cells [llength [[ord::get_db_block] getInsts]]
  foreach channel [list stdout $report] {
    puts $channel "eco $tag: scene, setup WNS, setup TNS, hold WNS, hold TNS (ps)"
    dict for {scene values} $figures {
      puts $channel [format "eco $tag: %-13s %9.2f %10.2f %9.2f %10.2f" $scene {*}$values]
    }
    puts $channel [format "eco $tag: slew, capacitance, fanout violations %d %d %d" {*}$electrical]
    puts $channel "eco $tag: $cells instances"
  }
  list $figures $electrical
}

lassign [figures before] timing electrical
set setup_misses 0
set hold_misses 0
dict for {scene values} $timing {
  lassign $values setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < $setup_margin} { incr setup_misses }
  if {$hold_wns < $hold_margin} { incr hold_misses }
}
set electrical_misses [tcl::mathop::+ {*}$electrical]

if {!$setup_misses && !$hold_misses && !$electrical_misses} {
  puts $report "eco: nothing to repair, the routed design is kept as it is"
  puts "eco: nothing to repair, the routed design is kept as it is"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# NETS BEFORE THE REPAIR
# A net's pins and their cells' places, so that every net that the repair touches can be found after it.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Cells stay where they are: on a routed design a moved cell drags its routes along.
remove_fillers
global_route -start_incremental
if {$electrical_misses} {
  repair_design
}
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin {*}$setup_options -verbose
}
if {$hold_misses} {
  source [file join [file dirname [info script]] hold_repair.tcl]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
  set_dont_use $hold_cells
  unset_dont_use $buffer_cells
}

# Unchanged cells are locked, so that legalisation moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts $report "eco: $added cells added, wires of $touched touched nets destroyed"
puts "eco: $added cells added, wires of $touched touched nets destroyed"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $report "eco: $markers router violations"
puts "eco: $markers router violations"

# FIGURES AFTER THE REPAIR
extract after
figures after
close $report

if {$markers} {
  error "eco: the router left $markers violations"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
