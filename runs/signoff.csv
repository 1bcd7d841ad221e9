name,figure,value
delphinus_mod-virus,bench_activity_end_ns,266535
delphinus_mod-virus,bench_activity_start_ns,248542
delphinus_mod-virus,bench_sample_rate_msps,533.333
delphinus_mod-virus,bench_symbol_rate_mbd,266.146
delphinus_mod-virus,bench_thru_latency_cycles,2
delphinus_mod-virus,cell_area_um2,403679
delphinus_mod-virus,core_area_um2,7.33948e+06
delphinus_mod-virus,die_area_um2,7.69159e+06
delphinus_mod-virus,excepted_endpoints,4242
delphinus_mod-virus,exceptions,14
delphinus_mod-virus,hold_slack_ns,0.064441
delphinus_mod-virus,max_delays_ns,7.5
delphinus_mod-virus,period_ns,7.5
delphinus_mod-virus,power_mw,342.212
delphinus_mod-virus,setup_slack_ns,0.232584
delphinus_mod-virus,synth_cells,14364
delphinus_mod-virus,timed_endpoints,26293
delphinus_mod-virus,wire_length_um,4.04318e+06
delphinus_mod-virus_half,bench_activity_end_ns,266535
delphinus_mod-virus_half,bench_activity_start_ns,248542
delphinus_mod-virus_half,bench_sample_rate_msps,533.333
delphinus_mod-virus_half,bench_symbol_rate_mbd,266.667
delphinus_mod-virus_half,bench_thru_latency_cycles,2
delphinus_mod-virus_half,cell_area_um2,403679
delphinus_mod-virus_half,core_area_um2,7.33948e+06
delphinus_mod-virus_half,die_area_um2,7.69159e+06
delphinus_mod-virus_half,excepted_endpoints,4242
delphinus_mod-virus_half,exceptions,14
delphinus_mod-virus_half,hold_slack_ns,0.064441
delphinus_mod-virus_half,max_delays_ns,7.5
delphinus_mod-virus_half,period_ns,7.5
delphinus_mod-virus_half,power_mw,309.733
delphinus_mod-virus_half,setup_slack_ns,0.232584
delphinus_mod-virus_half,synth_cells,14364
delphinus_mod-virus_half,timed_endpoints,26293
delphinus_mod-virus_half,wire_length_um,4.04318e+06
delphinus_mod-workload,bench_activity_end_ns,285255
delphinus_mod-workload,bench_activity_start_ns,255262
delphinus_mod-workload,bench_sample_rate_msps,533.333
delphinus_mod-workload,bench_symbol_rate_mbd,266.667
delphinus_mod-workload,bench_thru_latency_cycles,2
delphinus_mod-workload,cell_area_um2,403679
delphinus_mod-workload,core_area_um2,7.33948e+06
delphinus_mod-workload,die_area_um2,7.69159e+06
delphinus_mod-workload,excepted_endpoints,4242
delphinus_mod-workload,exceptions,14
delphinus_mod-workload,hold_slack_ns,0.064441
delphinus_mod-workload,max_delays_ns,7.5
delphinus_mod-workload,period_ns,7.5
delphinus_mod-workload,power_mw,204.107
delphinus_mod-workload,setup_slack_ns,0.232584
delphinus_mod-workload,synth_cells,14364
delphinus_mod-workload,timed_endpoints,26293
delphinus_mod-workload,wire_length_um,4.04318e+06
filter_lane-virus,bench_activity_end_ns,27082.5
filter_lane-virus,bench_activity_start_ns,7890
filter_lane-virus,bench_lane_latency_cycles,9
filter_lane-virus,cell_area_um2,317105
filter_lane-virus,core_area_um2,1.28037e+06
filter_lane-virus,die_area_um2,1.30067e+06
filter_lane-virus,excepted_endpoints,0
filter_lane-virus,exceptions,6
filter_lane-virus,hold_slack_ns,0.060634
filter_lane-virus,period_ns,7.5
filter_lane-virus,power_mw,64.3481
filter_lane-virus,setup_slack_ns,0.263547
filter_lane-virus,synth_cells,18473
filter_lane-virus,timed_endpoints,14541
filter_lane-virus,wire_length_um,1.18202e+06
filter_lane-virus_half,bench_activity_end_ns,27082.5
filter_lane-virus_half,bench_activity_start_ns,7890
filter_lane-virus_half,bench_lane_latency_cycles,9
filter_lane-virus_half,cell_area_um2,317105
filter_lane-virus_half,core_area_um2,1.28037e+06
filter_lane-virus_half,die_area_um2,1.30067e+06
filter_lane-virus_half,excepted_endpoints,0
filter_lane-virus_half,exceptions,6
filter_lane-virus_half,hold_slack_ns,0.060634
filter_lane-virus_half,period_ns,7.5
filter_lane-virus_half,power_mw,55.3156
filter_lane-virus_half,setup_slack_ns,0.263547
filter_lane-virus_half,synth_cells,18473
filter_lane-virus_half,timed_endpoints,14541
filter_lane-virus_half,wire_length_um,1.18202e+06
filter_lane-workload,bench_activity_end_ns,27082.5
filter_lane-workload,bench_activity_start_ns,7890
filter_lane-workload,bench_lane_latency_cycles,9
filter_lane-workload,cell_area_um2,317105
filter_lane-workload,core_area_um2,1.28037e+06
filter_lane-workload,die_area_um2,1.30067e+06
filter_lane-workload,excepted_endpoints,0
filter_lane-workload,exceptions,6
filter_lane-workload,hold_slack_ns,0.060634
filter_lane-workload,period_ns,7.5
filter_lane-workload,power_mw,35.6181
filter_lane-workload,setup_slack_ns,0.263547
filter_lane-workload,synth_cells,18473
filter_lane-workload,timed_endpoints,14541
filter_lane-workload,wire_length_um,1.18202e+06
