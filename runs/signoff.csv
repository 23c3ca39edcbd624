name,figure,value
pcc,bench_cycles_per_block,47.75
pcc,bench_full_load_end_ns,5649.8
pcc,bench_full_load_start_ns,1766.5
pcc,bench_idle_end_ns,3133.9
pcc,bench_idle_start_ns,465.9
pcc,bench_partial_end_ns,5011.5
pcc,bench_partial_start_ns,405.2
pcc,cell_area_um2,14130
pcc,core_area_um2,46048.3
pcc,die_area_um2,46980.3
pcc,excepted_endpoints,340
pcc,exceptions,26
pcc,hold_slack_ns,0.007895
pcc,max_delays_ns,15.6667
pcc,period_ns,0.6667
pcc,power_mw,110.478
pcc,setup_slack_ns,0.016638
pcc,synth_cells,76626
pcc,timed_endpoints,103933
pcc,wire_length_um,663894
pcc_a6,bench_cycles_per_block,47.75
pcc_a6,bench_full_load_end_ns,5649.8
pcc_a6,bench_full_load_start_ns,1766.5
pcc_a6,bench_idle_end_ns,3133.9
pcc_a6,bench_idle_start_ns,465.9
pcc_a6,bench_partial_end_ns,5011.5
pcc_a6,bench_partial_start_ns,405.2
pcc_a6,cell_area_um2,12291.7
pcc_a6,core_area_um2,43672.3
pcc_a6,die_area_um2,44579.8
pcc_a6,excepted_endpoints,340
pcc_a6,exceptions,26
pcc_a6,hold_slack_ns,0.010105
pcc_a6,max_delays_ns,15.6667
pcc_a6,period_ns,0.6667
pcc_a6,power_mw,67.6708
pcc_a6,setup_slack_ns,0.007474
pcc_a6,synth_cells,71327
pcc_a6,timed_endpoints,83905
pcc_a6,wire_length_um,642535
pcc_eco1,bench_cycles_per_block,47.75
pcc_eco1,bench_full_load_end_ns,5649.8
pcc_eco1,bench_full_load_start_ns,1766.5
pcc_eco1,bench_idle_end_ns,3133.9
pcc_eco1,bench_idle_start_ns,465.9
pcc_eco1,bench_partial_end_ns,5011.5
pcc_eco1,bench_partial_start_ns,405.2
pcc_eco1,cell_area_um2,14130
pcc_eco1,core_area_um2,46048.3
pcc_eco1,die_area_um2,46980.3
pcc_eco1,excepted_endpoints,340
pcc_eco1,exceptions,26
pcc_eco1,hold_slack_ns,0.007895
pcc_eco1,max_delays_ns,15.6667
pcc_eco1,period_ns,0.6667
pcc_eco1,power_mw,110.478
pcc_eco1,setup_slack_ns,0.016638
pcc_eco1,synth_cells,75139
pcc_eco1,timed_endpoints,103933
pcc_eco1,wire_length_um,664016
pcc_l4,bench_cycles_per_block,95.32
pcc_l4,bench_full_load_end_ns,10799.1
pcc_l4,bench_full_load_start_ns,3073.9
pcc_l4,bench_idle_end_ns,3133.9
pcc_l4,bench_idle_start_ns,465.9
pcc_l4,bench_partial_end_ns,9589.8
pcc_l4,bench_partial_start_ns,405.2
pcc_l4,cell_area_um2,10905.2
pcc_l4,core_area_um2,32640.2
pcc_l4,die_area_um2,33428.7
pcc_l4,excepted_endpoints,340
pcc_l4,exceptions,26
pcc_l4,hold_slack_ns,0.01
pcc_l4,max_delays_ns,15.6667
pcc_l4,period_ns,0.6667
pcc_l4,power_mw,51.9953
pcc_l4,setup_slack_ns,0.0151
pcc_l4,synth_cells,56251
pcc_l4,timed_endpoints,87715
pcc_l4,wire_length_um,491598
pcc_m5,bench_cycles_per_block,47.75
pcc_m5,bench_full_load_end_ns,5649.8
pcc_m5,bench_full_load_start_ns,1766.5
pcc_m5,bench_idle_end_ns,3133.9
pcc_m5,bench_idle_start_ns,465.9
pcc_m5,bench_partial_end_ns,5011.5
pcc_m5,bench_partial_start_ns,405.2
pcc_m5,cell_area_um2,13996.5
pcc_m5,core_area_um2,46048.3
pcc_m5,die_area_um2,46980.3
pcc_m5,excepted_endpoints,340
pcc_m5,exceptions,26
pcc_m5,hold_slack_ns,0.010001
pcc_m5,max_delays_ns,15.6667
pcc_m5,period_ns,0.6667
pcc_m5,power_mw,73.3771
pcc_m5,setup_slack_ns,0.011933
pcc_m5,synth_cells,75134
pcc_m5,timed_endpoints,105439
pcc_m5,wire_length_um,652498
pcc_r2,bench_cycles_per_block,47.75
pcc_r2,bench_full_load_end_ns,5649.8
pcc_r2,bench_full_load_start_ns,1766.5
pcc_r2,bench_idle_end_ns,3133.9
pcc_r2,bench_idle_start_ns,465.9
pcc_r2,bench_partial_end_ns,5011.5
pcc_r2,bench_partial_start_ns,405.2
pcc_r2,cell_area_um2,13757.7
pcc_r2,core_area_um2,46048.3
pcc_r2,die_area_um2,46980.3
pcc_r2,excepted_endpoints,340
pcc_r2,exceptions,26
pcc_r2,hold_slack_ns,0.004162
pcc_r2,max_delays_ns,15.6667
pcc_r2,period_ns,0.6667
pcc_r2,power_mw,73.8794
pcc_r2,setup_slack_ns,0.016898
pcc_r2,synth_cells,73488
pcc_r2,timed_endpoints,104017
pcc_r2,wire_length_um,651801
pcc_r3,bench_cycles_per_block,47.75
pcc_r3,bench_full_load_end_ns,5149.5
pcc_r3,bench_full_load_start_ns,1621.4
pcc_r3,bench_idle_end_ns,2863.7
pcc_r3,bench_idle_start_ns,439.7
pcc_r3,bench_partial_end_ns,4569.5
pcc_r3,bench_partial_start_ns,384.5
pcc_r3,cell_area_um2,14012.2
pcc_r3,core_area_um2,46048.3
pcc_r3,die_area_um2,46980.3
pcc_r3,excepted_endpoints,340
pcc_r3,exceptions,26
pcc_r3,hold_slack_ns,0.009533
pcc_r3,max_delays_ns,15.6061
pcc_r3,period_ns,0.6061
pcc_r3,power_mw,81.6707
pcc_r3,setup_slack_ns,0.00791
pcc_r3,synth_cells,75094
pcc_r3,timed_endpoints,104017
pcc_r3,wire_length_um,671550
