# Times in ps, loads in fF.

# CLOCKS
set sch_period 937.5
set cfg_period 10000
create_clock -name sch_clk -period $sch_period [get_ports sch_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS
# Functional use: the reset synchronisers drive both domains, not the raw reset ports.
set_case_analysis 0 [get_ports scan_mode]
# Synthesis and layout read this file with ::scan_en_free set, so that hold repair also sees the shift paths.
if {![info exists ::scan_en_free]} {
    # Functional use: no scan shift, and every clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Setup from scan_en is real only in shift, which the shift mode times at the 10 ns test clock, so
    # layout does not repair the scan enable tree against the functional period.
    set_false_path -setup -from [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# A spare flop may be rewired by a metal change, so it never serves as the port budgets' reference.
# Where the helper picks one, the register that arrives nearest it stands in.
proc budget_reference {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return $words }
    set chosen [lindex $words $at+1]
    if {![string match spare_* [get_full_name [get_cells -of_objects $chosen]]]} { return $words }
    set target [expr {[get_property $chosen arrival_min_rise] + [get_property $chosen arrival_max_rise]}]
    set ranked {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match spare_* [get_full_name $cell]] || [string match fakeregfile* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
            lappend ranked [list [expr {abs($early + $late - $target)}] [get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} { error "budget_reference: $clock reaches no register but spare flops" }
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
set sch_outside [budget_reference sch_clk]
set cfg_outside [budget_reference cfg_clk]

# REQUEST PORTS (sch_clk, west)
set request_in [get_ports {cpu_req_valid cpu_req_desc[*] gpu_req_valid gpu_req_desc[*]}]
set request_out [get_ports {cpu_req_ready gpu_req_ready}]
set_input_delay {*}$sch_outside -max 500 $request_in
set_input_delay {*}$sch_outside -min 0 $request_in
set_output_delay {*}$sch_outside -max 500 $request_out
set_output_delay {*}$sch_outside -min 0 $request_out

# DFI COMMAND (sch_clk, east)
set dfi_out [get_ports {dfi_cs_p0 dfi_address_p0[*]}]
set_output_delay {*}$sch_outside -max 625 $dfi_out
set_output_delay {*}$sch_outside -min 0 $dfi_out

# COLUMN REPORT (sch_clk, east)
set column_out [get_ports {col_*}]
set_output_delay {*}$sch_outside -max 550 $column_out
set_output_delay {*}$sch_outside -min 0 $column_out

# REGISTER PORT (cfg_clk, north)
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 4000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# SCAN PORTS
# Chains 0 to 14 hold sch_clk flops and chain 15 the cfg_clk flops, so each pair is timed against the
# clock of its chain. With scan_en held at 0 they carry nothing.
set sch_scan_in [get_ports {scan_en scan_mode}]
set sch_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sch_scan_in [get_ports "scan_in\[$chain\]"]
    lappend sch_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sch_outside -max 500 $sch_scan_in
set_input_delay {*}$sch_outside -min 0 $sch_scan_in
set_output_delay {*}$sch_outside -max 500 $sch_scan_out
set_output_delay {*}$sch_outside -min 0 $sch_scan_out
set_input_delay {*}$cfg_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# sch_rst_n asserts asynchronously and must take effect at an edge 1 ns later, which leaves 375 ps
# inside the block for the gated outputs after their 625 ps outside. With scan_mode at 0 the path runs
# through the synchroniser's clear to the output gates. Release is synchronised, so no hold or removal
# check applies.
set_max_delay 1000 -ignore_clock_latency -from [get_ports sch_rst_n]
set_false_path -hold -from [get_ports sch_rst_n]
# cfg_rst_n has 6 ns before the cfg_clk edge at which it takes effect, 2 ns of it inside the block for
# reg_ack. Release is synchronised.
set_max_delay 6000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK DOMAIN CROSSINGS
set sch_registers [all_registers -clock sch_clk]
set cfg_registers [all_registers -clock cfg_clk]
# Handshake levels and the buses they qualify cross into two-flop synchronisers. One sch_clk period keeps
# the settling time and the skew between bus bits inside one cycle of the faster clock. The bound ends at
# every endpoint of the other clock, so that it also covers the clock gate enables that a qualified bus
# reaches, which are not registers.
set_max_delay $sch_period -ignore_clock_latency -from $cfg_registers -to [get_clocks sch_clk]
set_false_path -hold -from $cfg_registers -to [get_clocks sch_clk]
# The same bound for the acknowledge, the fetch request and the snapshot going the other way.
set_max_delay $sch_period -ignore_clock_latency -from $sch_registers -to [get_clocks cfg_clk]
set_false_path -hold -from $sch_registers -to [get_clocks cfg_clk]
