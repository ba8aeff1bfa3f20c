name,figure,value
lyrebird_sch,bench_aged_phase_bank_0_longest_wait_cycles,1662
lyrebird_sch,bench_batch_gap_banks_without_columns,0
lyrebird_sch,bench_batch_gap_cycles_per_column,4.476
lyrebird_sch,bench_batch_gap_longest_read_run,33
lyrebird_sch,bench_batch_gap_longest_write_run,33
lyrebird_sch,bench_cycles_per_column,2
lyrebird_sch,bench_cycles_per_column_with_refresh,2.146
lyrebird_sch,bench_idle_bank_latency_cycles,5
lyrebird_sch,bench_latency_cycles_per_column,2
lyrebird_sch,bench_overload_cap_255_cycles_per_column,2.876
lyrebird_sch,bench_overload_cycles_per_column,2.786
lyrebird_sch,bench_overload_longest_read_run,33
lyrebird_sch,bench_overload_longest_wait_cycles,2349
lyrebird_sch,bench_overload_longest_write_run,27
lyrebird_sch,bench_overload_refresh_cycles_per_column,3.221
lyrebird_sch,bench_overload_turns_per_column,0.041
lyrebird_sch,bench_refill_latency_cycles,3
lyrebird_sch,bench_refill_latency_least_cycles,3
lyrebird_sch,bench_refresh_8533_nine_intervals_cycles,37302
lyrebird_sch,bench_refresh_reset_nine_intervals_cycles,27936
lyrebird_sch,bench_rotation_bank_0_held_banks_without_columns,0
lyrebird_sch,bench_rotation_bank_0_held_cycles_per_column,2.02
lyrebird_sch,bench_rotation_bank_0_held_longest_wait_cycles,26
lyrebird_sch,bench_rotation_bank_1_held_banks_without_columns,0
lyrebird_sch,bench_rotation_bank_1_held_cycles_per_column,2.062
lyrebird_sch,bench_rotation_bank_1_held_longest_wait_cycles,58
lyrebird_sch,bench_rotation_bl32_banks_without_columns,0
lyrebird_sch,bench_rotation_bl32_cycles_per_column,5.997
lyrebird_sch,bench_single_port_rate_cpu_descriptors_per_cycle,1
lyrebird_sch,bench_single_port_rate_gpu_descriptors_per_cycle,1
lyrebird_sch,cell_area_um2,7963.81
lyrebird_sch,core_area_um2,14428.8
lyrebird_sch,die_area_um2,14959.8
lyrebird_sch,excepted_endpoints,18684
lyrebird_sch,exceptions,26
lyrebird_sch,hold_slack_ns,0.008605
lyrebird_sch,max_delays_ns,17.9375
lyrebird_sch,period_ns,0.9375
lyrebird_sch,power_mw,25.1738
lyrebird_sch,setup_slack_ns,0.058038
lyrebird_sch,synth_cells,44418
lyrebird_sch,timed_endpoints,67445
lyrebird_sch,wire_length_um,345987
