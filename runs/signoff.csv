name,figure,value
fretsaw_trm,bench_burst_end_ns,22327.1
fretsaw_trm,bench_burst_start_ns,13099
fretsaw_trm,bench_cycles_per_trigger,27
fretsaw_trm,cell_area_um2,1.36112e+06
fretsaw_trm,core_area_um2,5.55446e+06
fretsaw_trm,die_area_um2,5.65614e+06
fretsaw_trm,excepted_endpoints,2591
fretsaw_trm,exceptions,37
fretsaw_trm,hold_slack_ns,0.103681
fretsaw_trm,max_delays_ns,5
fretsaw_trm,period_ns,6.2375
fretsaw_trm,power_mw,122.006
fretsaw_trm,setup_slack_ns,0.059853
fretsaw_trm,synth_cells,61164
fretsaw_trm,timed_endpoints,78594
fretsaw_trm,wire_length_um,4.75086e+06
fretsaw_trm_eco1,bench_burst_end_ns,22327.1
fretsaw_trm_eco1,bench_burst_start_ns,13099
fretsaw_trm_eco1,bench_cycles_per_trigger,27
fretsaw_trm_eco1,cell_area_um2,1.36745e+06
fretsaw_trm_eco1,core_area_um2,5.55446e+06
fretsaw_trm_eco1,die_area_um2,5.65614e+06
fretsaw_trm_eco1,excepted_endpoints,2615
fretsaw_trm_eco1,exceptions,37
fretsaw_trm_eco1,hold_slack_ns,0.101651
fretsaw_trm_eco1,max_delays_ns,5
fretsaw_trm_eco1,period_ns,6.2375
fretsaw_trm_eco1,power_mw,122.359
fretsaw_trm_eco1,setup_slack_ns,0.045203
fretsaw_trm_eco1,synth_cells,61701
fretsaw_trm_eco1,timed_endpoints,78872
fretsaw_trm_eco1,wire_length_um,4.83848e+06
