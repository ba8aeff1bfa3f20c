name,figure,value
lyrebird_sch,bench_cycles_per_column,2
lyrebird_sch,bench_idle_bank_latency_cycles,5
lyrebird_sch,bench_refill_latency_cycles,3
lyrebird_sch,cell_area_um2,8175.63
lyrebird_sch,core_area_um2,16317.9
lyrebird_sch,die_area_um2,16882.2
lyrebird_sch,excepted_endpoints,17946
lyrebird_sch,exceptions,26
lyrebird_sch,hold_slack_ns,0.002646
lyrebird_sch,max_delays_ns,18.25
lyrebird_sch,period_ns,1.25
lyrebird_sch,power_mw,55.978
lyrebird_sch,setup_slack_ns,0.163685
lyrebird_sch,synth_cells,43935
lyrebird_sch,timed_endpoints,66724
lyrebird_sch,wire_length_um,324466
