# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC MACRO_LIB [WINDOW_DEPTH]
lassign $argv out_dir file_list sdc_file macro_lib window_depth
file mkdir $out_dir

# LIBRARIES
# LVT only at the slow corner; SLVT comes later, from timing repair alone.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
read_liberty $macro_lib

# The platform's list, plus DFFHQx4, which has no scan twin for the later flop swap.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*]

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_file

set parameters {}
if {$window_depth ne ""} { set parameters [list -parameter WINDOW_DEPTH=$window_depth] }
read_rtl -top lyrebird_sch {*}$parameters $sources

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the RTL check of sign-off
# and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# CONSTRAINTS
set ::scan_en_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those whose enable is tied.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_design_area > $out_dir/area.txt

set domains [open $out_dir/domains.txt w]
foreach clock {sch_clk cfg_clk} {
    puts $domains "$clock [llength [all_registers -clock $clock -edge_triggered]]"
}
close $domains

write_netlist $out_dir/lyrebird_sch.v
