name,figure,value
cloister_srp,bench_decision_cycles,2673
cloister_srp,bench_idle_end_ns,35900.5
cloister_srp,bench_idle_start_ns,18120.5
cloister_srp,bench_lanes,4
cloister_srp,bench_load_end_ns,17853.2
cloister_srp,bench_load_start_ns,1208.15
cloister_srp,cell_area_um2,7499.92
cloister_srp,core_area_um2,28883.6
cloister_srp,decision_overhead_cycles,113
cloister_srp,die_area_um2,30395.8
cloister_srp,excepted_endpoints,0
cloister_srp,exceptions,2
cloister_srp,hold_slack_ns,0.007716
cloister_srp,period_ns,0.889
cloister_srp,power_mw,65.7233
cloister_srp,setup_slack_ns,0.099992
cloister_srp,synth_cells,49611
cloister_srp,timed_endpoints,25790
cloister_srp,wire_length_um,329086
cloister_srp_1250,bench_decision_cycles,2673
cloister_srp_1250,bench_idle_end_ns,32306.4
cloister_srp_1250,bench_idle_start_ns,16306.4
cloister_srp_1250,bench_lanes,4
cloister_srp_1250,bench_load_end_ns,16065.9
cloister_srp_1250,bench_load_start_ns,1087.2
cloister_srp_1250,cell_area_um2,7499.92
cloister_srp_1250,core_area_um2,28883.6
cloister_srp_1250,decision_overhead_cycles,113
cloister_srp_1250,die_area_um2,30395.8
cloister_srp_1250,excepted_endpoints,0
cloister_srp_1250,exceptions,2
cloister_srp_1250,hold_slack_ns,0.007716
cloister_srp_1250,period_ns,0.8
cloister_srp_1250,power_mw,73.0696
cloister_srp_1250,setup_slack_ns,0.010992
cloister_srp_1250,synth_cells,49611
cloister_srp_1250,timed_endpoints,25790
cloister_srp_1250,wire_length_um,329086
cloister_srp_1_1,bench_decision_cycles,2655
cloister_srp_1_1,bench_idle_end_ns,35788.5
cloister_srp_1_1,bench_idle_start_ns,18008.5
cloister_srp_1_1,bench_lanes,4
cloister_srp_1_1,bench_load_end_ns,17741.2
cloister_srp_1_1,bench_load_start_ns,1208.15
cloister_srp_1_1,cell_area_um2,7493.61
cloister_srp_1_1,core_area_um2,28883.6
cloister_srp_1_1,decision_overhead_cycles,95
cloister_srp_1_1,die_area_um2,30395.8
cloister_srp_1_1,excepted_endpoints,0
cloister_srp_1_1,exceptions,2
cloister_srp_1_1,hold_slack_ns,0.008447
cloister_srp_1_1,period_ns,0.889
cloister_srp_1_1,power_mw,65.9689
cloister_srp_1_1,setup_slack_ns,0.010397
cloister_srp_1_1,synth_cells,50041
cloister_srp_1_1,timed_endpoints,24680
cloister_srp_1_1,wire_length_um,327198
