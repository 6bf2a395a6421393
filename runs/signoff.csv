name,figure,value
halong_tcu,bench_issue_latency_cycles,7
halong_tcu,bench_walk_interval_cycles,6.15
halong_tcu,cell_area_um2,8737.55
halong_tcu,core_area_um2,34306.9
halong_tcu,die_area_um2,36785.3
halong_tcu,excepted_endpoints,1344
halong_tcu,exceptions,19
halong_tcu,hold_slack_ns,0.010706
halong_tcu,max_delays_ns,1.1
halong_tcu,period_ns,1.111
halong_tcu,power_mw,76.4764
halong_tcu,setup_slack_ns,0.040645
halong_tcu,synth_cells,45146
halong_tcu,timed_endpoints,40018
halong_tcu,wire_length_um,757364
halong_tcu_1ghz,bench_issue_latency_cycles,7
halong_tcu_1ghz,bench_walk_interval_cycles,6.15
halong_tcu_1ghz,cell_area_um2,8639.89
halong_tcu_1ghz,core_area_um2,34306.9
halong_tcu_1ghz,die_area_um2,36785.3
halong_tcu_1ghz,excepted_endpoints,1344
halong_tcu_1ghz,exceptions,19
halong_tcu_1ghz,hold_slack_ns,0.012262
halong_tcu_1ghz,max_delays_ns,1
halong_tcu_1ghz,period_ns,1
halong_tcu_1ghz,power_mw,84.3582
halong_tcu_1ghz,setup_slack_ns,0.031013
halong_tcu_1ghz,synth_cells,45107
halong_tcu_1ghz,timed_endpoints,40014
halong_tcu_1ghz,wire_length_um,748341
halong_tcu_compact,bench_issue_latency_cycles,7
halong_tcu_compact,bench_walk_interval_cycles,6.15
halong_tcu_compact,cell_area_um2,8475.24
halong_tcu_compact,core_area_um2,28970.1
halong_tcu_compact,die_area_um2,31297.1
halong_tcu_compact,excepted_endpoints,1344
halong_tcu_compact,exceptions,19
halong_tcu_compact,hold_slack_ns,0.010668
halong_tcu_compact,max_delays_ns,1
halong_tcu_compact,period_ns,1
halong_tcu_compact,power_mw,84.6607
halong_tcu_compact,setup_slack_ns,0.026087
halong_tcu_compact,synth_cells,45107
halong_tcu_compact,timed_endpoints,40017
halong_tcu_compact,wire_length_um,756041
halong_tcu_eco1,bench_issue_latency_cycles,7
halong_tcu_eco1,bench_walk_interval_cycles,6.15
halong_tcu_eco1,cell_area_um2,8713.29
halong_tcu_eco1,core_area_um2,34306.9
halong_tcu_eco1,die_area_um2,36785.3
halong_tcu_eco1,excepted_endpoints,1344
halong_tcu_eco1,exceptions,19
halong_tcu_eco1,hold_slack_ns,0.010862
halong_tcu_eco1,max_delays_ns,1.1
halong_tcu_eco1,period_ns,1.111
halong_tcu_eco1,power_mw,76.2432
halong_tcu_eco1,setup_slack_ns,0.035734
halong_tcu_eco1,synth_cells,45335
halong_tcu_eco1,timed_endpoints,40022
halong_tcu_eco1,wire_length_um,759083
halong_tcu_eco2,bench_issue_latency_cycles,7
halong_tcu_eco2,bench_walk_interval_cycles,6.15
halong_tcu_eco2,cell_area_um2,8559.85
halong_tcu_eco2,core_area_um2,28970.1
halong_tcu_eco2,die_area_um2,31297.1
halong_tcu_eco2,excepted_endpoints,1262
halong_tcu_eco2,exceptions,21
halong_tcu_eco2,hold_slack_ns,0.010658
halong_tcu_eco2,max_delays_ns,1
halong_tcu_eco2,period_ns,1
halong_tcu_eco2,power_mw,84.8746
halong_tcu_eco2,setup_slack_ns,0.043387
halong_tcu_eco2,synth_cells,45879
halong_tcu_eco2,timed_endpoints,40369
halong_tcu_eco2,wire_length_um,774719
halong_tcu_r31,bench_issue_latency_cycles,7
halong_tcu_r31,bench_walk_interval_cycles,6.15
halong_tcu_r31,cell_area_um2,8734.35
halong_tcu_r31,core_area_um2,28970.1
halong_tcu_r31,die_area_um2,31297.1
halong_tcu_r31,excepted_endpoints,1260
halong_tcu_r31,exceptions,19
halong_tcu_r31,hold_slack_ns,0.011412
halong_tcu_r31,max_delays_ns,1
halong_tcu_r31,period_ns,1
halong_tcu_r31,power_mw,84.9974
halong_tcu_r31,setup_slack_ns,0.055356
halong_tcu_r31,synth_cells,46309
halong_tcu_r31,timed_endpoints,40986
halong_tcu_r31,wire_length_um,798973
halong_tcu_r32,bench_issue_latency_cycles,7
halong_tcu_r32,bench_walk_interval_cycles,6.15
halong_tcu_r32,cell_area_um2,8708.07
halong_tcu_r32,core_area_um2,28970.1
halong_tcu_r32,die_area_um2,31297.1
halong_tcu_r32,excepted_endpoints,1260
halong_tcu_r32,exceptions,19
halong_tcu_r32,hold_slack_ns,0.011341
halong_tcu_r32,max_delays_ns,1
halong_tcu_r32,period_ns,1
halong_tcu_r32,power_mw,85.3247
halong_tcu_r32,setup_slack_ns,0.044398
halong_tcu_r32,synth_cells,46223
halong_tcu_r32,timed_endpoints,40968
halong_tcu_r32,wire_length_um,756312
halong_tcu_r33,bench_issue_latency_cycles,7
halong_tcu_r33,bench_walk_interval_cycles,6.15
halong_tcu_r33,cell_area_um2,8530.93
halong_tcu_r33,core_area_um2,28970.1
halong_tcu_r33,die_area_um2,31297.1
halong_tcu_r33,excepted_endpoints,1333
halong_tcu_r33,exceptions,19
halong_tcu_r33,hold_slack_ns,0.01033
halong_tcu_r33,max_delays_ns,1
halong_tcu_r33,period_ns,1
halong_tcu_r33,power_mw,84.8351
halong_tcu_r33,setup_slack_ns,0.049003
halong_tcu_r33,synth_cells,45260
halong_tcu_r33,timed_endpoints,41083
halong_tcu_r33,wire_length_um,758646
