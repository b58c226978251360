name,figure,value
ric,bench_cycles,12516
ric,bench_throughput_msps,19.64
ric,cell_area_um2,353119
ric,core_area_um2,4.86826e+06
ric,die_area_um2,4.95628e+06
ric,excepted_endpoints,5840
ric,exceptions,12
ric,hold_slack_ns,0.119277
ric,max_delays_ns,12.5
ric,period_ns,12.5
ric,power_mw,98.209
ric,setup_slack_ns,0.798344
ric,synth_cells,25296
ric,timed_endpoints,30035
ric,wire_length_um,1.51368e+06
ric_eco,bench_cycles,12516
ric_eco,bench_throughput_msps,19.64
ric_eco,cell_area_um2,354404
ric_eco,core_area_um2,4.86826e+06
ric_eco,die_area_um2,4.95628e+06
ric_eco,excepted_endpoints,5848
ric_eco,exceptions,12
ric_eco,hold_slack_ns,0.111431
ric_eco,max_delays_ns,12.5
ric_eco,period_ns,12.5
ric_eco,power_mw,98.2238
ric_eco,setup_slack_ns,0.798344
ric_eco,synth_cells,25484
ric_eco,timed_endpoints,30059
ric_eco,wire_length_um,1.54353e+06
ric_error,bench_cycles,12516
ric_error,bench_throughput_msps,19.64
ric_error,cell_area_um2,361168
ric_error,core_area_um2,4.86826e+06
ric_error,die_area_um2,4.95628e+06
ric_error,excepted_endpoints,5852
ric_error,exceptions,12
ric_error,hold_slack_ns,0.149704
ric_error,max_delays_ns,12.5
ric_error,period_ns,12.5
ric_error,power_mw,94.6959
ric_error,setup_slack_ns,0.697661
ric_error,synth_cells,25519
ric_error,timed_endpoints,30071
ric_error,wire_length_um,1.55528e+06
ric_fixes,bench_cycles,12482
ric_fixes,bench_lane_rate_excess_cycles,5
ric_fixes,bench_lane_rate_limit_cycles,1026
ric_fixes,bench_lane_rate_longest_crc_cycles,1032
ric_fixes,bench_lane_rate_longest_cycles,1029
ric_fixes,bench_lane_rate_mean_cycles,1026
ric_fixes,bench_throughput_msps,19.69
ric_fixes,bench_workload_random_end_ns,159603
ric_fixes,cell_area_um2,385823
ric_fixes,core_area_um2,4.86826e+06
ric_fixes,die_area_um2,4.95628e+06
ric_fixes,excepted_endpoints,5812
ric_fixes,exceptions,12
ric_fixes,hold_slack_ns,0.131285
ric_fixes,max_delays_ns,12.5
ric_fixes,period_ns,12.5
ric_fixes,power_mw,94.8084
ric_fixes,setup_slack_ns,0.68315
ric_fixes,synth_cells,28285
ric_fixes,timed_endpoints,30925
ric_fixes,wire_length_um,1.69534e+06
ric_metal,bench_cycles,12516
ric_metal,bench_throughput_msps,19.64
ric_metal,cell_area_um2,360777
ric_metal,core_area_um2,4.86826e+06
ric_metal,die_area_um2,4.95628e+06
ric_metal,excepted_endpoints,5848
ric_metal,exceptions,12
ric_metal,hold_slack_ns,0.145865
ric_metal,max_delays_ns,12.5
ric_metal,period_ns,12.5
ric_metal,power_mw,94.6885
ric_metal,setup_slack_ns,0.697661
ric_metal,synth_cells,25516
ric_metal,timed_endpoints,30059
ric_metal,wire_length_um,1.55302e+06
ric_power,bench_cycles,12516
ric_power,bench_throughput_msps,19.64
ric_power,cell_area_um2,349291
ric_power,core_area_um2,4.86826e+06
ric_power,die_area_um2,4.95628e+06
ric_power,excepted_endpoints,5848
ric_power,exceptions,12
ric_power,hold_slack_ns,0.145961
ric_power,max_delays_ns,12.5
ric_power,period_ns,12.5
ric_power,power_mw,94.6856
ric_power,setup_slack_ns,0.697767
ric_power,synth_cells,25484
ric_power,timed_endpoints,30059
ric_power,wire_length_um,1.54792e+06
ric_slew,bench_cycles,12482
ric_slew,bench_lane_rate_excess_cycles,5
ric_slew,bench_lane_rate_limit_cycles,1026
ric_slew,bench_lane_rate_longest_crc_cycles,1032
ric_slew,bench_lane_rate_longest_cycles,1029
ric_slew,bench_lane_rate_mean_cycles,1026
ric_slew,bench_throughput_msps,19.69
ric_slew,bench_workload_random_end_ns,159603
ric_slew,cell_area_um2,386402
ric_slew,core_area_um2,4.86826e+06
ric_slew,die_area_um2,4.95628e+06
ric_slew,excepted_endpoints,5812
ric_slew,exceptions,12
ric_slew,hold_slack_ns,0.13979
ric_slew,max_delays_ns,12.5
ric_slew,period_ns,12.5
ric_slew,power_mw,94.9626
ric_slew,setup_slack_ns,0.68315
ric_slew,synth_cells,28285
ric_slew,timed_endpoints,30925
ric_slew,wire_length_um,1.69773e+06
ric_spare,bench_cycles,12516
ric_spare,bench_throughput_msps,19.64
ric_spare,cell_area_um2,360777
ric_spare,core_area_um2,4.86826e+06
ric_spare,die_area_um2,4.95628e+06
ric_spare,excepted_endpoints,5848
ric_spare,exceptions,12
ric_spare,hold_slack_ns,0.145961
ric_spare,max_delays_ns,12.5
ric_spare,period_ns,12.5
ric_spare,power_mw,94.6885
ric_spare,setup_slack_ns,0.697661
ric_spare,synth_cells,25484
ric_spare,timed_endpoints,30059
ric_spare,wire_length_um,1.55259e+06
