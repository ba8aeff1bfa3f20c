name,figure,value
lyrebird_sch,bench_aged_phase_bank_0_longest_wait_cycles,1794
lyrebird_sch,bench_batch_gap_banks_without_columns,0
lyrebird_sch,bench_batch_gap_cycles_per_column,4.324
lyrebird_sch,bench_batch_gap_longest_read_run,33
lyrebird_sch,bench_batch_gap_longest_write_run,33
lyrebird_sch,bench_cycles_per_column,2
lyrebird_sch,bench_idle_bank_latency_cycles,5
lyrebird_sch,bench_overload_cap_255_cycles_per_column,2.606
lyrebird_sch,bench_overload_cycles_per_column,2.601
lyrebird_sch,bench_overload_longest_read_run,33
lyrebird_sch,bench_overload_longest_wait_cycles,2077
lyrebird_sch,bench_overload_longest_write_run,31
lyrebird_sch,bench_overload_refresh_cycles_per_column,2.886
lyrebird_sch,bench_overload_turns_per_column,0.042
lyrebird_sch,bench_refill_latency_cycles,3
lyrebird_sch,bench_rotation_bank_0_held_banks_without_columns,0
lyrebird_sch,bench_rotation_bank_0_held_cycles_per_column,2.02
lyrebird_sch,bench_rotation_bank_0_held_longest_wait_cycles,30
lyrebird_sch,bench_rotation_bank_1_held_banks_without_columns,0
lyrebird_sch,bench_rotation_bank_1_held_cycles_per_column,2.064
lyrebird_sch,bench_rotation_bank_1_held_longest_wait_cycles,42
lyrebird_sch,bench_rotation_bl32_banks_without_columns,0
lyrebird_sch,bench_rotation_bl32_cycles_per_column,5.997
lyrebird_sch,bench_single_port_rate_cpu_descriptors_per_cycle,1
lyrebird_sch,bench_single_port_rate_gpu_descriptors_per_cycle,1
lyrebird_sch,cell_area_um2,8100.59
lyrebird_sch,core_area_um2,16317.9
lyrebird_sch,die_area_um2,16882.2
lyrebird_sch,excepted_endpoints,17982
lyrebird_sch,exceptions,26
lyrebird_sch,hold_slack_ns,0.007439
lyrebird_sch,max_delays_ns,18.25
lyrebird_sch,period_ns,1.25
lyrebird_sch,power_mw,22.2807
lyrebird_sch,setup_slack_ns,0.188912
lyrebird_sch,synth_cells,45225
lyrebird_sch,timed_endpoints,66922
lyrebird_sch,wire_length_um,353696
