name,figure,value
vtu,bench_cycles,9792
vtu,bench_hit_elements_per_cycle,4
vtu,bench_hit_latency_max_cycles,8
vtu,bench_indexed_elements_per_cycle,3.779
vtu,bench_miss_elements_per_cycle,0.5
vtu,bench_miss_entries_seen,8
vtu,bench_park_write_elements_per_cycle,0.991
vtu,bench_steady_end_ns,5446
vtu,bench_steady_start_ns,4043
vtu,cell_area_um2,10769.2
vtu,core_area_um2,45525
vtu,die_area_um2,47470.2
vtu,excepted_endpoints,1132
vtu,exceptions,20
vtu,hit_elements_per_ns,4.2508
vtu,hold_slack_ns,0.007875
vtu,max_delays_ns,10.941
vtu,period_ns,0.941
vtu,power_mw,110.121
vtu,setup_slack_ns,0.022495
vtu,synth_cells,57171
vtu,timed_endpoints,66036
vtu,wire_length_um,751241
