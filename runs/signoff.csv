name,figure,value
dedup_engine,bench_cycles_per_page,64
dedup_engine,bench_probe_latency_cycles,8
dedup_engine,cell_area_um2,15473.9
dedup_engine,core_area_um2,77157.4
dedup_engine,die_area_um2,78386.7
dedup_engine,excepted_endpoints,1758
dedup_engine,exceptions,9
dedup_engine,hold_slack_ns,0.00277
dedup_engine,max_delays_ns,9.142
dedup_engine,period_ns,0.714
dedup_engine,power_mw,215.121
dedup_engine,setup_slack_ns,0.003337
dedup_engine,synth_cells,48662
dedup_engine,timed_endpoints,73602
dedup_engine,wire_length_um,1.62567e+06
