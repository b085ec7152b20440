name,figure,value
vtu,bench_cycles,9792
vtu,bench_hit_elements_per_cycle,4
vtu,bench_hit_latency_max_cycles,8
vtu,bench_indexed_elements_per_cycle,3.779
vtu,bench_miss_elements_per_cycle,0.5
vtu,bench_miss_entries_seen,8
vtu,bench_park_write_elements_per_cycle,0.994
vtu,bench_steady_end_ns,5446
vtu,bench_steady_start_ns,4043
vtu,cell_area_um2,10849.7
vtu,core_area_um2,45525
vtu,die_area_um2,47470.2
vtu,excepted_endpoints,1132
vtu,exceptions,20
vtu,hit_elements_per_ns,4.2508
vtu,hold_slack_ns,0.009722
vtu,max_delays_ns,10.941
vtu,period_ns,0.941
vtu,power_mw,110.386
vtu,setup_slack_ns,0.017121
vtu,synth_cells,57807
vtu,timed_endpoints,66448
vtu,wire_length_um,776231
vtu_1125,bench_cycles,9576
vtu_1125,bench_hit_elements_per_cycle,4
vtu_1125,bench_hit_latency_max_cycles,8
vtu_1125,bench_indexed_elements_per_cycle,3.779
vtu_1125,bench_miss_elements_per_cycle,0.967
vtu_1125,bench_miss_entries_seen,16
vtu_1125,bench_park_write_elements_per_cycle,1
vtu_1125,bench_steady_end_ns,4788
vtu_1125,bench_steady_start_ns,3463
vtu_1125,cell_area_um2,12263.6
vtu_1125,core_area_um2,48018.6
vtu_1125,die_area_um2,50015.9
vtu_1125,excepted_endpoints,1132
vtu_1125,exceptions,20
vtu_1125,hit_elements_per_ns,4.5045
vtu_1125,hold_slack_ns,0.004373
vtu_1125,max_delays_ns,10.888
vtu_1125,period_ns,0.888
vtu_1125,power_mw,118.623
vtu_1125,setup_slack_ns,0.031186
vtu_1125,synth_cells,68467
vtu_1125,timed_endpoints,71018
vtu_1125,wire_length_um,870450
vtu_1125_compact,bench_cycles,9576
vtu_1125_compact,bench_hit_elements_per_cycle,4
vtu_1125_compact,bench_hit_latency_max_cycles,8
vtu_1125_compact,bench_indexed_elements_per_cycle,3.779
vtu_1125_compact,bench_miss_elements_per_cycle,0.967
vtu_1125_compact,bench_miss_entries_seen,16
vtu_1125_compact,bench_park_write_elements_per_cycle,1
vtu_1125_compact,bench_steady_end_ns,4788
vtu_1125_compact,bench_steady_start_ns,3463
vtu_1125_compact,cell_area_um2,12248.6
vtu_1125_compact,core_area_um2,41441
vtu_1125_compact,die_area_um2,43298.3
vtu_1125_compact,excepted_endpoints,1132
vtu_1125_compact,exceptions,20
vtu_1125_compact,hit_elements_per_ns,4.5045
vtu_1125_compact,hold_slack_ns,0.009858
vtu_1125_compact,max_delays_ns,10.888
vtu_1125_compact,period_ns,0.888
vtu_1125_compact,power_mw,118.385
vtu_1125_compact,setup_slack_ns,0.016141
vtu_1125_compact,synth_cells,68467
vtu_1125_compact,timed_endpoints,71018
vtu_1125_compact,wire_length_um,862703
vtu_eco,bench_cycles,9792
vtu_eco,bench_hit_elements_per_cycle,4
vtu_eco,bench_hit_latency_max_cycles,8
vtu_eco,bench_indexed_elements_per_cycle,3.779
vtu_eco,bench_miss_elements_per_cycle,0.5
vtu_eco,bench_miss_entries_seen,8
vtu_eco,bench_park_write_elements_per_cycle,0.994
vtu_eco,bench_steady_end_ns,5446
vtu_eco,bench_steady_start_ns,4043
vtu_eco,cell_area_um2,10849.7
vtu_eco,core_area_um2,45525
vtu_eco,die_area_um2,47470.2
vtu_eco,eco_changed_pct,0.0828023
vtu_eco,excepted_endpoints,1132
vtu_eco,exceptions,20
vtu_eco,hit_elements_per_ns,4.2508
vtu_eco,hold_slack_ns,0.00998
vtu_eco,max_delays_ns,10.941
vtu_eco,period_ns,0.941
vtu_eco,power_mw,110.5
vtu_eco,setup_slack_ns,0.012473
vtu_eco,synth_cells,57807
vtu_eco,timed_endpoints,66448
vtu_eco,wire_length_um,776263
vtu_miss16,bench_cycles,9430
vtu_miss16,bench_hit_elements_per_cycle,4
vtu_miss16,bench_hit_latency_max_cycles,8
vtu_miss16,bench_indexed_elements_per_cycle,3.779
vtu_miss16,bench_miss_elements_per_cycle,0.967
vtu_miss16,bench_miss_entries_seen,16
vtu_miss16,bench_park_write_elements_per_cycle,1
vtu_miss16,bench_steady_end_ns,5107
vtu_miss16,bench_steady_start_ns,3703
vtu_miss16,cell_area_um2,12096.9
vtu_miss16,core_area_um2,48010.3
vtu_miss16,die_area_um2,50007.3
vtu_miss16,excepted_endpoints,1132
vtu_miss16,exceptions,20
vtu_miss16,hit_elements_per_ns,4.2508
vtu_miss16,hold_slack_ns,0.007609
vtu_miss16,max_delays_ns,10.941
vtu_miss16,period_ns,0.941
vtu_miss16,power_mw,111.669
vtu_miss16,setup_slack_ns,0.034346
vtu_miss16,synth_cells,67280
vtu_miss16,timed_endpoints,71018
vtu_miss16,wire_length_um,848101
vtu_token_eco,bench_cycles,9792
vtu_token_eco,bench_hit_elements_per_cycle,4
vtu_token_eco,bench_hit_latency_max_cycles,8
vtu_token_eco,bench_indexed_elements_per_cycle,3.779
vtu_token_eco,bench_miss_elements_per_cycle,0.5
vtu_token_eco,bench_miss_entries_seen,8
vtu_token_eco,bench_park_write_elements_per_cycle,0.994
vtu_token_eco,bench_steady_end_ns,5446
vtu_token_eco,bench_steady_start_ns,4043
vtu_token_eco,cell_area_um2,10861.1
vtu_token_eco,core_area_um2,45525
vtu_token_eco,die_area_um2,47470.2
vtu_token_eco,eco_changed_pct,0.124152
vtu_token_eco,excepted_endpoints,1141
vtu_token_eco,exceptions,21
vtu_token_eco,hit_elements_per_ns,4.2508
vtu_token_eco,hold_slack_ns,0.00997
vtu_token_eco,max_delays_ns,15.882
vtu_token_eco,period_ns,0.941
vtu_token_eco,power_mw,110.527
vtu_token_eco,setup_slack_ns,0.011194
vtu_token_eco,synth_cells,57823
vtu_token_eco,timed_endpoints,66488
vtu_token_eco,wire_length_um,777649
