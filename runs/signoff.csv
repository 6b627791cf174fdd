name,figure,value
dmrs_jce,bench_cycles,43873
dmrs_jce,bench_idle_end_ns,32275
dmrs_jce,bench_idle_start_ns,29312
dmrs_jce,bench_load_end_ns,29163
dmrs_jce,bench_load_start_ns,10631
dmrs_jce,bench_tile_cycles,6255
dmrs_jce,bench_tile_cycles_adversarial,6255
dmrs_jce,bench_tile_cycles_antenna_fastest,6255
dmrs_jce,bench_tile_cycles_time_order,6255
dmrs_jce,cell_area_um2,15344.4
dmrs_jce,core_area_um2,58974.9
dmrs_jce,die_area_um2,60093.5
dmrs_jce,excepted_endpoints,316
dmrs_jce,exceptions,8
dmrs_jce,hold_slack_ns,0.004128
dmrs_jce,max_delays_ns,0.7407
dmrs_jce,period_ns,0.7407
dmrs_jce,power_mw,125.219
dmrs_jce,setup_slack_ns,0.042231
dmrs_jce,synth_cells,76793
dmrs_jce,timed_endpoints,84458
dmrs_jce,wire_length_um,719570
dmrs_jce-eco1,bench_cycles,43873
dmrs_jce-eco1,bench_idle_end_ns,32275
dmrs_jce-eco1,bench_idle_start_ns,29312
dmrs_jce-eco1,bench_load_end_ns,29163
dmrs_jce-eco1,bench_load_start_ns,10631
dmrs_jce-eco1,bench_tile_cycles,6255
dmrs_jce-eco1,bench_tile_cycles_adversarial,6255
dmrs_jce-eco1,bench_tile_cycles_antenna_fastest,6255
dmrs_jce-eco1,bench_tile_cycles_time_order,6255
dmrs_jce-eco1,cell_area_um2,15368.3
dmrs_jce-eco1,core_area_um2,58974.9
dmrs_jce-eco1,die_area_um2,60093.5
dmrs_jce-eco1,excepted_endpoints,316
dmrs_jce-eco1,exceptions,8
dmrs_jce-eco1,hold_slack_ns,0.004128
dmrs_jce-eco1,max_delays_ns,0.7407
dmrs_jce-eco1,period_ns,0.7407
dmrs_jce-eco1,power_mw,125.309
dmrs_jce-eco1,setup_slack_ns,0.036933
dmrs_jce-eco1,synth_cells,76031
dmrs_jce-eco1,timed_endpoints,84566
dmrs_jce-eco1,wire_length_um,723079
dmrs_jce-g15,bench_cycles,43897
dmrs_jce-g15,bench_idle_end_ns,29062
dmrs_jce-g15,bench_idle_start_ns,26396
dmrs_jce-g15,bench_load_end_ns,26262
dmrs_jce-g15,bench_load_start_ns,9583
dmrs_jce-g15,bench_tile_cycles,6255
dmrs_jce-g15,bench_tile_cycles_adversarial,6255
dmrs_jce-g15,bench_tile_cycles_antenna_fastest,6255
dmrs_jce-g15,bench_tile_cycles_time_order,6255
dmrs_jce-g15,cell_area_um2,15120.9
dmrs_jce-g15,core_area_um2,58974.9
dmrs_jce-g15,die_area_um2,60093.5
dmrs_jce-g15,excepted_endpoints,316
dmrs_jce-g15,exceptions,8
dmrs_jce-g15,hold_slack_ns,0.002015
dmrs_jce-g15,max_delays_ns,0.6666
dmrs_jce-g15,period_ns,0.6666
dmrs_jce-g15,power_mw,138.886
dmrs_jce-g15,setup_slack_ns,0.018103
dmrs_jce-g15,standard_cell_power_mw,45.4319
dmrs_jce-g15,synth_cells,80341
dmrs_jce-g15,timed_endpoints,84576
dmrs_jce-g15,wire_length_um,781075
dmrs_jce-r12,bench_cycles,43873
dmrs_jce-r12,bench_idle_end_ns,32275
dmrs_jce-r12,bench_idle_start_ns,29312
dmrs_jce-r12,bench_load_end_ns,29163
dmrs_jce-r12,bench_load_start_ns,10631
dmrs_jce-r12,bench_tile_cycles,6255
dmrs_jce-r12,bench_tile_cycles_adversarial,6255
dmrs_jce-r12,bench_tile_cycles_antenna_fastest,6255
dmrs_jce-r12,bench_tile_cycles_time_order,6255
dmrs_jce-r12,cell_area_um2,14677.8
dmrs_jce-r12,core_area_um2,58974.9
dmrs_jce-r12,die_area_um2,60093.5
dmrs_jce-r12,excepted_endpoints,316
dmrs_jce-r12,exceptions,8
dmrs_jce-r12,hold_slack_ns,0.004543
dmrs_jce-r12,max_delays_ns,0.7407
dmrs_jce-r12,period_ns,0.7407
dmrs_jce-r12,power_mw,123.201
dmrs_jce-r12,setup_slack_ns,0.032908
dmrs_jce-r12,synth_cells,76031
dmrs_jce-r12,timed_endpoints,84576
dmrs_jce-r12,wire_length_um,768842
dmrs_jce-square,bench_cycles,43897
dmrs_jce-square,bench_idle_end_ns,29062
dmrs_jce-square,bench_idle_start_ns,26396
dmrs_jce-square,bench_load_end_ns,26262
dmrs_jce-square,bench_load_start_ns,9583
dmrs_jce-square,bench_tile_cycles,6255
dmrs_jce-square,bench_tile_cycles_adversarial,6255
dmrs_jce-square,bench_tile_cycles_antenna_fastest,6255
dmrs_jce-square,bench_tile_cycles_time_order,6255
dmrs_jce-square,cell_area_um2,15293
dmrs_jce-square,core_area_um2,59049
dmrs_jce-square,die_area_um2,60103.4
dmrs_jce-square,die_width_less_height_um,0
dmrs_jce-square,excepted_endpoints,316
dmrs_jce-square,exceptions,8
dmrs_jce-square,hold_slack_ns,0.005035
dmrs_jce-square,max_delays_ns,0.6666
dmrs_jce-square,period_ns,0.6666
dmrs_jce-square,power_mw,142.538
dmrs_jce-square,setup_slack_ns,0.022387
dmrs_jce-square,standard_cell_power_mw,49.047
dmrs_jce-square,synth_cells,79992
dmrs_jce-square,timed_endpoints,84744
dmrs_jce-square,wire_length_um,825063
