name,figure,value
dedup_engine,bench_cycles_per_page,64
dedup_engine,bench_probe_latency_cycles,8
dedup_engine,cell_area_um2,15398.5
dedup_engine,core_area_um2,77157.4
dedup_engine,die_area_um2,78386.7
dedup_engine,hold_slack_ns,0.007101
dedup_engine,period_ns,0.714
dedup_engine,power_mw,213.409
dedup_engine,setup_slack_ns,-0.068769
dedup_engine,synth_cells,48505
dedup_engine,wire_length_um,1.58853e+06
