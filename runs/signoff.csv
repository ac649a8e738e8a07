name,figure,value
xc,bench_bytes_per_valid_cycle,12
xc,bench_cycles,146790
xc,bench_latency_extra_cycles,5
xc,bench_sessions_per_commit,16
xc,bench_workload_from_ns,891908
xc,bench_workload_to_ns,1.07862e+06
xc,cell_area_um2,771989
xc,core_area_um2,2.15342e+06
xc,die_area_um2,2.25542e+06
xc,excepted_endpoints,11700
xc,exceptions,16
xc,hold_slack_ns,0.022436
xc,max_delays_ns,25
xc,period_ns,7.3486
xc,power_mw,26.9832
xc,setup_slack_ns,0.487008
xc,synth_cells,38468
xc,timed_endpoints,36268
xc,wire_length_um,4.035e+06
xc-trial,bench_bytes_per_valid_cycle,12
xc-trial,bench_cycles,146790
xc-trial,bench_latency_extra_cycles,5
xc-trial,bench_sessions_per_commit,16
xc-trial,bench_workload_from_ns,891908
xc-trial,bench_workload_to_ns,1.07862e+06
xc-trial,cell_area_um2,774654
xc-trial,core_area_um2,2.15342e+06
xc-trial,die_area_um2,2.25542e+06
xc-trial,excepted_endpoints,11706
xc-trial,exceptions,16
xc-trial,hold_slack_ns,0.105556
xc-trial,max_delays_ns,25
xc-trial,period_ns,7.3486
xc-trial,power_mw,26.3085
xc-trial,setup_slack_ns,0.224006
xc-trial,synth_cells,38721
xc-trial,timed_endpoints,36306
xc-trial,wire_length_um,3.97218e+06
xc_compact,bench_bytes_per_valid_cycle,12
xc_compact,bench_cycles,146790
xc_compact,bench_latency_extra_cycles,5
xc_compact,bench_sessions_per_commit,16
xc_compact,bench_workload_from_ns,891908
xc_compact,bench_workload_to_ns,1.07862e+06
xc_compact,cell_area_um2,762349
xc_compact,core_area_um2,1.64447e+06
xc_compact,die_area_um2,1.73375e+06
xc_compact,excepted_endpoints,11678
xc_compact,exceptions,16
xc_compact,hold_slack_ns,0.065004
xc_compact,max_delays_ns,25
xc_compact,period_ns,7.3486
xc_compact,power_mw,25.5717
xc_compact,setup_slack_ns,0.268238
xc_compact,synth_cells,38468
xc_compact,timed_endpoints,36224
xc_compact,wire_length_um,3.49737e+06
