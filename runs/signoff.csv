name,figure,value
join_engine,bench_bist_cycles,10423
join_engine,bench_first_result_cycles,24
join_engine,bench_tuples_per_cycle,2
join_engine,bench_uniform_tuples_per_cycle,1.587
join_engine,cell_area_um2,11170.4
join_engine,core_area_um2,76842.4
join_engine,die_area_um2,312493
join_engine,excepted_endpoints,4099
join_engine,exceptions,36
join_engine,hold_slack_ns,0.001521
join_engine,max_delays_ns,36.64
join_engine,period_ns,0.64
join_engine,power_mw,961.016
join_engine,setup_slack_ns,-0.141981
join_engine,synth_cells,46074
join_engine,timed_endpoints,150781
join_engine,wire_length_um,1.35522e+06
join_engine_eco,bench_bist_cycles,10423
join_engine_eco,bench_first_result_cycles,24
join_engine_eco,bench_tuples_per_cycle,2
join_engine_eco,bench_uniform_tuples_per_cycle,1.587
join_engine_eco,cell_area_um2,12654.6
join_engine_eco,core_area_um2,76842.4
join_engine_eco,die_area_um2,312493
join_engine_eco,excepted_endpoints,4099
join_engine_eco,exceptions,36
join_engine_eco,hold_slack_ns,0.000593
join_engine_eco,max_delays_ns,36.64
join_engine_eco,period_ns,0.64
join_engine_eco,power_mw,651.412
join_engine_eco,setup_slack_ns,-0.012143
join_engine_eco,synth_cells,54326
join_engine_eco,timed_endpoints,160865
join_engine_eco,wire_length_um,1.44419e+06
join_partition,bench_part_bist_cycles,2566
join_partition,bench_part_done_cycles,7
join_partition,bench_part_first_result_cycles,8
join_partition,bench_part_tuples_per_cycle,0.5
join_partition,cell_area_um2,14678.3
join_partition,core_area_um2,58019.2
join_partition,die_area_um2,58019.2
join_partition,excepted_endpoints,192
join_partition,exceptions,18
join_partition,hold_slack_ns,0.006781
join_partition,max_delays_ns,5
join_partition,period_ns,0.64
join_partition,power_mw,214.939
join_partition,setup_slack_ns,0.006702
join_partition,synth_cells,70420
join_partition,timed_endpoints,195986
join_partition,wire_length_um,893126
join_partition_eco,bench_part_bist_cycles,2566
join_partition_eco,bench_part_done_cycles,7
join_partition_eco,bench_part_first_result_cycles,8
join_partition_eco,bench_part_tuples_per_cycle,0.5
join_partition_eco,cell_area_um2,14678.3
join_partition_eco,core_area_um2,58019.2
join_partition_eco,die_area_um2,58019.2
join_partition_eco,excepted_endpoints,192
join_partition_eco,exceptions,18
join_partition_eco,hold_slack_ns,0.009278
join_partition_eco,max_delays_ns,5
join_partition_eco,period_ns,0.64
join_partition_eco,power_mw,138.961
join_partition_eco,setup_slack_ns,0.018452
join_partition_eco,synth_cells,70420
join_partition_eco,timed_endpoints,195986
join_partition_eco,wire_length_um,893126
