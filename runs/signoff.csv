name,figure,value
batik_pifo,bench_cycles,25740
batik_pifo,bench_extract_latency_cycles,4
batik_pifo,bench_ops_per_kcycle,1000
batik_pifo,cell_area_um2,4392.41
batik_pifo,core_area_um2,30407.9
batik_pifo,die_area_um2,31181.8
batik_pifo,excepted_endpoints,252
batik_pifo,exceptions,18
batik_pifo,hold_slack_ns,0.012457
batik_pifo,max_delays_ns,0.9
batik_pifo,period_ns,0.909
batik_pifo,power_mw,231.807
batik_pifo,setup_slack_ns,0.014755
batik_pifo,synth_cells,24950
batik_pifo,timed_endpoints,25101
batik_pifo,wire_length_um,343386
batik_pifo_eco,bench_cycles,25740
batik_pifo_eco,bench_extract_latency_cycles,4
batik_pifo_eco,bench_ops_per_kcycle,1000
batik_pifo_eco,cell_area_um2,4420.92
batik_pifo_eco,core_area_um2,30407.9
batik_pifo_eco,die_area_um2,31181.8
batik_pifo_eco,excepted_endpoints,256
batik_pifo_eco,exceptions,18
batik_pifo_eco,hold_slack_ns,0.012457
batik_pifo_eco,max_delays_ns,0.9
batik_pifo_eco,period_ns,0.909
batik_pifo_eco,power_mw,231.891
batik_pifo_eco,setup_slack_ns,0.014524
batik_pifo_eco,synth_cells,24963
batik_pifo_eco,timed_endpoints,25217
batik_pifo_eco,wire_length_um,347633
batik_pifo_eco13,bench_cycles,25740
batik_pifo_eco13,bench_extract_latency_cycles,4
batik_pifo_eco13,bench_ops_per_kcycle,1000
batik_pifo_eco13,cell_area_um2,4447.24
batik_pifo_eco13,core_area_um2,30407.9
batik_pifo_eco13,die_area_um2,31181.8
batik_pifo_eco13,excepted_endpoints,256
batik_pifo_eco13,exceptions,18
batik_pifo_eco13,hold_slack_ns,0.012457
batik_pifo_eco13,max_delays_ns,0.9
batik_pifo_eco13,period_ns,0.909
batik_pifo_eco13,power_mw,231.919
batik_pifo_eco13,setup_slack_ns,0.022618
batik_pifo_eco13,synth_cells,24614
batik_pifo_eco13,timed_endpoints,25217
batik_pifo_eco13,wire_length_um,350039
batik_pifo_rel14,bench_cycles,25731
batik_pifo_rel14,bench_extract_latency_cycles,4
batik_pifo_rel14,bench_ops_per_kcycle,1000
batik_pifo_rel14,cell_area_um2,4416.5
batik_pifo_rel14,core_area_um2,30407.9
batik_pifo_rel14,die_area_um2,31181.8
batik_pifo_rel14,excepted_endpoints,256
batik_pifo_rel14,exceptions,18
batik_pifo_rel14,hold_slack_ns,0.012277
batik_pifo_rel14,max_delays_ns,0.9
batik_pifo_rel14,period_ns,0.909
batik_pifo_rel14,power_mw,231.974
batik_pifo_rel14,setup_slack_ns,0.031714
batik_pifo_rel14,synth_cells,25044
batik_pifo_rel14,timed_endpoints,25239
batik_pifo_rel14,wire_length_um,344957
batik_pifo_rel15,bench_cycles,25731
batik_pifo_rel15,bench_extract_latency_cycles,4
batik_pifo_rel15,bench_ops_per_kcycle,1000
batik_pifo_rel15,cell_area_um2,4437.26
batik_pifo_rel15,core_area_um2,30407.9
batik_pifo_rel15,die_area_um2,31181.8
batik_pifo_rel15,excepted_endpoints,256
batik_pifo_rel15,exceptions,18
batik_pifo_rel15,hold_slack_ns,0.012399
batik_pifo_rel15,max_delays_ns,0.9
batik_pifo_rel15,period_ns,0.909
batik_pifo_rel15,power_mw,232.111
batik_pifo_rel15,setup_slack_ns,0.014246
batik_pifo_rel15,synth_cells,25051
batik_pifo_rel15,timed_endpoints,25639
batik_pifo_rel15,wire_length_um,323221
batik_pifo_rel16,bench_cycles,25731
batik_pifo_rel16,bench_extract_latency_cycles,4
batik_pifo_rel16,bench_ops_per_kcycle,1000
batik_pifo_rel16,cell_area_um2,4439.42
batik_pifo_rel16,core_area_um2,30407.9
batik_pifo_rel16,die_area_um2,31181.8
batik_pifo_rel16,excepted_endpoints,256
batik_pifo_rel16,exceptions,18
batik_pifo_rel16,hold_slack_ns,0.012382
batik_pifo_rel16,max_delays_ns,0.9
batik_pifo_rel16,period_ns,0.909
batik_pifo_rel16,power_mw,232.281
batik_pifo_rel16,setup_slack_ns,0.015981
batik_pifo_rel16,synth_cells,24997
batik_pifo_rel16,timed_endpoints,25627
batik_pifo_rel16,wire_length_um,323341
