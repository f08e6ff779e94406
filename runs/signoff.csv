name,figure,value
tpf,bench_hit_lookups_per_kcycle,1000
tpf,bench_invalidation_ack_cycles,623
tpf,bench_max_hit_latency,4
tpf,bench_max_walked_wait,569
tpf,bench_mbist_cycles,2562
tpf,cell_area_um2,9980.07
tpf,core_area_um2,34701.4
tpf,die_area_um2,35527.8
tpf,excepted_endpoints,15092
tpf,exceptions,19
tpf,hold_slack_ns,0.007874
tpf,max_delays_ns,11.205
tpf,period_ns,1.205
tpf,power_mw,54.5764
tpf,setup_slack_ns,0.013495
tpf,synth_cells,55366
tpf,timed_endpoints,102956
tpf,wire_length_um,535983
tpf-walk_error,bench_hit_lookups_per_kcycle,1000
tpf-walk_error,bench_invalidation_ack_cycles,623
tpf-walk_error,bench_max_hit_latency,4
tpf-walk_error,bench_max_walked_wait,569
tpf-walk_error,bench_mbist_cycles,2562
tpf-walk_error,cell_area_um2,9990.64
tpf-walk_error,core_area_um2,34701.4
tpf-walk_error,die_area_um2,35527.8
tpf-walk_error,excepted_endpoints,15096
tpf-walk_error,exceptions,19
tpf-walk_error,hold_slack_ns,0.007699
tpf-walk_error,max_delays_ns,11.205
tpf-walk_error,period_ns,1.205
tpf-walk_error,power_mw,54.5568
tpf-walk_error,setup_slack_ns,0.013607
tpf-walk_error,synth_cells,55407
tpf-walk_error,timed_endpoints,102964
tpf-walk_error,wire_length_um,539212
tpf_830,bench_hit_lookups_per_kcycle,1000
tpf_830,bench_invalidation_ack_cycles,623
tpf_830,bench_max_hit_latency,4
tpf_830,bench_max_walked_wait,569
tpf_830,bench_mbist_cycles,2562
tpf_830,cell_area_um2,10052.9
tpf_830,core_area_um2,34701.4
tpf_830,die_area_um2,35527.8
tpf_830,excepted_endpoints,15096
tpf_830,exceptions,19
tpf_830,hold_slack_ns,0.001563
tpf_830,max_delays_ns,11.205
tpf_830,period_ns,1.205
tpf_830,power_mw,54.8493
tpf_830,setup_slack_ns,0.019297
tpf_830,synth_cells,55585
tpf_830,timed_endpoints,102966
tpf_830,wire_length_um,543434
tpf_900,bench_hit_lookups_per_kcycle,1000
tpf_900,bench_invalidation_ack_cycles,608
tpf_900,bench_max_hit_latency,4
tpf_900,bench_max_walked_wait,1080
tpf_900,bench_mbist_cycles,2562
tpf_900,cell_area_um2,10077.2
tpf_900,core_area_um2,34701.4
tpf_900,die_area_um2,35527.8
tpf_900,excepted_endpoints,15096
tpf_900,exceptions,19
tpf_900,hold_slack_ns,0.000775
tpf_900,max_delays_ns,11.111
tpf_900,period_ns,1.111
tpf_900,power_mw,59.3765
tpf_900,setup_slack_ns,0.024054
tpf_900,synth_cells,55585
tpf_900,timed_endpoints,102966
tpf_900,wire_length_um,539928
