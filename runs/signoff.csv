name,figure,value
ganga_cce,bench_allowed_stall_per_kcycle,24.658
ganga_cce,bench_cycles,4096
ganga_cce,bench_desc_per_kcycle,975.342
ganga_cce,bench_event_per_kcycle,1000
ganga_cce,bench_verdict_latency,12
ganga_cce,cell_area_um2,9428.67
ganga_cce,core_area_um2,31337.5
ganga_cce,descriptor_throughput_per_kcycle,1000
ganga_cce,die_area_um2,32123.1
ganga_cce,excepted_endpoints,356
ganga_cce,exceptions,16
ganga_cce,hold_slack_ns,0.005894
ganga_cce,max_delays_ns,0.833
ganga_cce,period_ns,0.833
ganga_cce,power_mw,156.395
ganga_cce,setup_slack_ns,0.014041
ganga_cce,synth_cells,65433
ganga_cce,timed_endpoints,44120
ganga_cce,wire_length_um,555337
ganga_cce_b1,bench_allowed_stall_per_kcycle,24.658
ganga_cce_b1,bench_cycles,4096
ganga_cce_b1,bench_desc_per_kcycle,975.342
ganga_cce_b1,bench_event_per_kcycle,1000
ganga_cce_b1,bench_verdict_latency,12
ganga_cce_b1,cell_area_um2,9428.67
ganga_cce_b1,core_area_um2,31337.5
ganga_cce_b1,descriptor_throughput_per_kcycle,1000
ganga_cce_b1,die_area_um2,32123.1
ganga_cce_b1,excepted_endpoints,356
ganga_cce_b1,exceptions,16
ganga_cce_b1,hold_slack_ns,0.005894
ganga_cce_b1,max_delays_ns,0.833
ganga_cce_b1,period_ns,0.833
ganga_cce_b1,power_mw,156.396
ganga_cce_b1,setup_slack_ns,0.014043
ganga_cce_b1,synth_cells,65307
ganga_cce_b1,timed_endpoints,44118
ganga_cce_b1,wire_length_um,555870
ganga_cce_c0,bench_allowed_stall_per_kcycle,24.658
ganga_cce_c0,bench_cycles,4096
ganga_cce_c0,bench_desc_per_kcycle,975.342
ganga_cce_c0,bench_event_per_kcycle,1000
ganga_cce_c0,bench_verdict_latency,12
ganga_cce_c0,cell_area_um2,9322.23
ganga_cce_c0,core_area_um2,31337.5
ganga_cce_c0,descriptor_throughput_per_kcycle,1000
ganga_cce_c0,die_area_um2,32123.1
ganga_cce_c0,excepted_endpoints,356
ganga_cce_c0,exceptions,16
ganga_cce_c0,hold_slack_ns,0.003697
ganga_cce_c0,max_delays_ns,0.833
ganga_cce_c0,period_ns,0.833
ganga_cce_c0,power_mw,45.9945
ganga_cce_c0,setup_slack_ns,0.009942
ganga_cce_c0,synth_cells,65441
ganga_cce_c0,timed_endpoints,44392
ganga_cce_c0,wire_length_um,551149
