# Times in ps, loads in fF.

# CLOCKS
# The tester drives both clock ports at 10 ns.
set test_period 10000
create_clock -name sch_clk -period $test_period [get_ports sch_clk]
create_clock -name cfg_clk -period $test_period [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS
# Test mode: the raw reset ports drive every flop, bypassing the synchronisers.
set_case_analysis 1 [get_ports scan_mode]
# Capture: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# SCH_CLK PORTS
# Scan chains 0 to 14 hold sch_clk flops. Chain 15 holds the cfg_clk flops and is timed below.
set sch_in [get_ports {cpu_req_valid cpu_req_desc[*] gpu_req_valid gpu_req_desc[*] scan_en scan_mode}]
set sch_out [get_ports {cpu_req_ready gpu_req_ready dfi_cs_p0 dfi_address_p0[*] col_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sch_in [get_ports "scan_in\[$chain\]"]
    lappend sch_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sch_outside -max 5000 $sch_in
set_input_delay {*}$sch_outside -min 0 $sch_in
set_output_delay {*}$sch_outside -max 5000 $sch_out
set_output_delay {*}$sch_outside -min 0 $sch_out

# CFG_CLK SCAN CHAIN
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# REGISTER PORT (cfg_clk)
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 4000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# RESETS
# The tester changes a reset only between clock pulses, and the raw reset must settle at every flop and
# at the gated outputs within one test period. Its timing to the clock is not checked.
set_max_delay $test_period -ignore_clock_latency -from [get_ports {sch_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {sch_rst_n cfg_rst_n}]

# CLOCK DOMAIN CROSSINGS
set sch_registers [all_registers -clock sch_clk]
set cfg_registers [all_registers -clock cfg_clk]
# The synchronisers keep their functional bound of one 937.5 ps sch_clk period in the test modes, clock
# gate enables included.
set_max_delay 937.5 -ignore_clock_latency -from $cfg_registers -to [get_clocks sch_clk]
set_false_path -hold -from $cfg_registers -to [get_clocks sch_clk]
# The same bound for the crossings into the cfg_clk domain.
set_max_delay 937.5 -ignore_clock_latency -from $sch_registers -to [get_clocks cfg_clk]
set_false_path -hold -from $sch_registers -to [get_clocks cfg_clk]
