name,figure,value
hha_partition,bench_tuples_per_cycle,8
hha_partition,cell_area_um2,7042.83
hha_partition,core_area_um2,13478.9
hha_partition,die_area_um2,13478.9
hha_partition,excepted_endpoints,0
hha_partition,exceptions,4
hha_partition,hold_slack_ns,0.009424
hha_partition,period_ns,0.833333
hha_partition,power_mw,49.1934
hha_partition,setup_slack_ns,0.019715
hha_partition,synth_cells,36612
hha_partition,timed_endpoints,36810
hha_partition,wire_length_um,300919
hha_partition_b0,bench_tuples_per_cycle,8
hha_partition_b0,cell_area_um2,7042.83
hha_partition_b0,core_area_um2,13478.9
hha_partition_b0,die_area_um2,13478.9
hha_partition_b0,excepted_endpoints,0
hha_partition_b0,exceptions,4
hha_partition_b0,hold_slack_ns,0.009424
hha_partition_b0,period_ns,0.8
hha_partition_b0,power_mw,49.8296
hha_partition_b0,setup_slack_ns,0.020262
hha_partition_b0,synth_cells,36612
hha_partition_b0,timed_endpoints,36810
hha_partition_b0,wire_length_um,300919
hha_top,bench_tuples_per_cycle,8
hha_top,cell_area_um2,6598.66
hha_top,core_area_um2,182834
hha_top,die_area_um2,182834
hha_top,excepted_endpoints,768
hha_top,exceptions,18
hha_top,hold_slack_ns,0.003267
hha_top,max_delays_ns,12.5
hha_top,period_ns,0.833333
hha_top,power_mw,411.945
hha_top,setup_slack_ns,0.020641
hha_top,synth_cells,30215
hha_top,timed_endpoints,37827
hha_top,tuple_rate_gps,9.6
hha_top,wire_length_um,556436
hha_top_a1,bench_tuples_per_cycle,8
hha_top_a1,cell_area_um2,6599.14
hha_top_a1,core_area_um2,182834
hha_top_a1,die_area_um2,182834
hha_top_a1,excepted_endpoints,768
hha_top_a1,exceptions,18
hha_top_a1,hold_slack_ns,0.003267
hha_top_a1,max_delays_ns,12.5
hha_top_a1,period_ns,0.833333
hha_top_a1,power_mw,411.945
hha_top_a1,setup_slack_ns,0.020641
hha_top_a1,synth_cells,31203
hha_top_a1,timed_endpoints,37827
hha_top_a1,tuple_rate_gps,9.6
hha_top_a1,wire_length_um,556511
hha_top_b0,bench_tuples_per_cycle,8
hha_top_b0,cell_area_um2,6598.66
hha_top_b0,core_area_um2,182834
hha_top_b0,die_area_um2,182834
hha_top_b0,excepted_endpoints,768
hha_top_b0,exceptions,18
hha_top_b0,hold_slack_ns,0.003101
hha_top_b0,max_delays_ns,12.4
hha_top_b0,period_ns,0.8
hha_top_b0,power_mw,417.765
hha_top_b0,setup_slack_ns,0.020123
hha_top_b0,synth_cells,30215
hha_top_b0,timed_endpoints,37827
hha_top_b0,tuple_rate_gps,10
hha_top_b0,wire_length_um,556436
hha_top_b1,bench_tuples_per_cycle,8
hha_top_b1,cell_area_um2,6599.14
hha_top_b1,core_area_um2,182834
hha_top_b1,die_area_um2,182834
hha_top_b1,excepted_endpoints,768
hha_top_b1,exceptions,18
hha_top_b1,hold_slack_ns,0.003101
hha_top_b1,max_delays_ns,12.4
hha_top_b1,period_ns,0.8
hha_top_b1,power_mw,417.765
hha_top_b1,setup_slack_ns,0.020123
hha_top_b1,synth_cells,31203
hha_top_b1,timed_endpoints,37827
hha_top_b1,tuple_rate_gps,10
hha_top_b1,wire_length_um,556511
