name,figure,value
lpm_class,bench_idle_end_ns,17025
lpm_class,bench_idle_start_ns,14977
lpm_class,bench_latency_cycles,12
lpm_class,bench_load_end_ns,14707.5
lpm_class,bench_load_start_ns,6515.5
lpm_class,bench_lookup_mps,875
lpm_class,cell_area_um2,2216.41
lpm_class,core_area_um2,19350.6
lpm_class,die_area_um2,27209.8
lpm_class,excepted_endpoints,0
lpm_class,exceptions,2
lpm_class,hold_slack_ns,0.005927
lpm_class,period_ns,1
lpm_class,power_mw,32.3862
lpm_class,setup_slack_ns,0.007588
lpm_class,synth_cells,10823
lpm_class,timed_endpoints,14418
lpm_class,wire_length_um,171236
lpm_class_1100mhz,bench_idle_end_ns,15910.4
lpm_class_1100mhz,bench_idle_start_ns,14046.8
lpm_class_1100mhz,bench_latency_cycles,12
lpm_class_1100mhz,bench_load_end_ns,13785.1
lpm_class_1100mhz,bench_load_start_ns,6330.4
lpm_class_1100mhz,bench_lookup_mps,961.538
lpm_class_1100mhz,cell_area_um2,2252.67
lpm_class_1100mhz,core_area_um2,19350.6
lpm_class_1100mhz,die_area_um2,27209.8
lpm_class_1100mhz,excepted_endpoints,0
lpm_class_1100mhz,exceptions,2
lpm_class_1100mhz,hold_slack_ns,0.005507
lpm_class_1100mhz,period_ns,0.909
lpm_class_1100mhz,power_mw,33.4913
lpm_class_1100mhz,setup_slack_ns,0.01124
lpm_class_1100mhz,synth_cells,10971
lpm_class_1100mhz,timed_endpoints,14418
lpm_class_1100mhz,wire_length_um,169573
lpm_class_spare,bench_idle_end_ns,17025
lpm_class_spare,bench_idle_start_ns,14977
lpm_class_spare,bench_latency_cycles,12
lpm_class_spare,bench_load_end_ns,14707.5
lpm_class_spare,bench_load_start_ns,6515.5
lpm_class_spare,bench_lookup_mps,875
lpm_class_spare,cell_area_um2,2234.25
lpm_class_spare,core_area_um2,19350.6
lpm_class_spare,die_area_um2,27209.8
lpm_class_spare,excepted_endpoints,0
lpm_class_spare,exceptions,2
lpm_class_spare,hold_slack_ns,0.005927
lpm_class_spare,period_ns,1
lpm_class_spare,power_mw,32.3863
lpm_class_spare,setup_slack_ns,0.007588
lpm_class_spare,synth_cells,10823
lpm_class_spare,timed_endpoints,14418
lpm_class_spare,wire_length_um,171324
lpm_top,bench_idle_end_ns,17025
lpm_top,bench_idle_start_ns,14977
lpm_top,bench_latency_cycles,12
lpm_top,bench_load_end_ns,14707.5
lpm_top,bench_load_start_ns,6515.5
lpm_top,bench_lookup_mps,875
lpm_top,cell_area_um2,1232.1
lpm_top,core_area_um2,246520
lpm_top,die_area_um2,275188
lpm_top,excepted_endpoints,8
lpm_top,exceptions,6
lpm_top,hold_slack_ns,0.01268
lpm_top,max_delays_ns,1
lpm_top,period_ns,1
lpm_top,power_mw,156.813
lpm_top,setup_slack_ns,0.077185
lpm_top,synth_cells,3976
lpm_top,timed_endpoints,8394
lpm_top,wire_length_um,343539
lpm_top_1100mhz,bench_idle_end_ns,15910.4
lpm_top_1100mhz,bench_idle_start_ns,14046.8
lpm_top_1100mhz,bench_latency_cycles,12
lpm_top_1100mhz,bench_load_end_ns,13785.1
lpm_top_1100mhz,bench_load_start_ns,6330.4
lpm_top_1100mhz,bench_lookup_mps,961.538
lpm_top_1100mhz,cell_area_um2,1301.85
lpm_top_1100mhz,core_area_um2,246520
lpm_top_1100mhz,die_area_um2,275188
lpm_top_1100mhz,excepted_endpoints,8
lpm_top_1100mhz,exceptions,6
lpm_top_1100mhz,hold_slack_ns,0.008546
lpm_top_1100mhz,max_delays_ns,0.909
lpm_top_1100mhz,period_ns,0.909
lpm_top_1100mhz,power_mw,162.247
lpm_top_1100mhz,setup_slack_ns,0.116604
lpm_top_1100mhz,synth_cells,4020
lpm_top_1100mhz,timed_endpoints,8418
lpm_top_1100mhz,wire_length_um,345775
lpm_top_eco,bench_idle_end_ns,17025
lpm_top_eco,bench_idle_start_ns,14977
lpm_top_eco,bench_latency_cycles,12
lpm_top_eco,bench_load_end_ns,14707.5
lpm_top_eco,bench_load_start_ns,6515.5
lpm_top_eco,bench_lookup_mps,875
lpm_top_eco,cell_area_um2,1241.52
lpm_top_eco,core_area_um2,246520
lpm_top_eco,die_area_um2,275188
lpm_top_eco,excepted_endpoints,8
lpm_top_eco,exceptions,6
lpm_top_eco,hold_slack_ns,0.01268
lpm_top_eco,max_delays_ns,1
lpm_top_eco,period_ns,1
lpm_top_eco,power_mw,156.824
lpm_top_eco,setup_slack_ns,0.077185
lpm_top_eco,synth_cells,3968
lpm_top_eco,timed_endpoints,8418
lpm_top_eco,wire_length_um,344891
lpm_top_metal,bench_idle_end_ns,17025
lpm_top_metal,bench_idle_start_ns,14977
lpm_top_metal,bench_latency_cycles,12
lpm_top_metal,bench_load_end_ns,14707.5
lpm_top_metal,bench_load_start_ns,6515.5
lpm_top_metal,bench_lookup_mps,875
lpm_top_metal,cell_area_um2,1253.41
lpm_top_metal,core_area_um2,246520
lpm_top_metal,die_area_um2,275188
lpm_top_metal,excepted_endpoints,8
lpm_top_metal,exceptions,6
lpm_top_metal,hold_slack_ns,0.01268
lpm_top_metal,max_delays_ns,1
lpm_top_metal,period_ns,1
lpm_top_metal,power_mw,156.828
lpm_top_metal,setup_slack_ns,0.077185
lpm_top_metal,synth_cells,3968
lpm_top_metal,timed_endpoints,8418
lpm_top_metal,wire_length_um,344947
lpm_top_short,bench_idle_end_ns,17025
lpm_top_short,bench_idle_start_ns,14977
lpm_top_short,bench_latency_cycles,12
lpm_top_short,bench_load_end_ns,14707.5
lpm_top_short,bench_load_start_ns,6515.5
lpm_top_short,bench_lookup_mps,875
lpm_top_short,cell_area_um2,1232.97
lpm_top_short,core_area_um2,246520
lpm_top_short,die_area_um2,253172
lpm_top_short,excepted_endpoints,8
lpm_top_short,exceptions,6
lpm_top_short,hold_slack_ns,0.011591
lpm_top_short,max_delays_ns,1
lpm_top_short,period_ns,1
lpm_top_short,power_mw,156.833
lpm_top_short,setup_slack_ns,0.108683
lpm_top_short,synth_cells,3976
lpm_top_short,timed_endpoints,8394
lpm_top_short,wire_length_um,341462
lpm_top_short_1100mhz,bench_idle_end_ns,15910.4
lpm_top_short_1100mhz,bench_idle_start_ns,14046.8
lpm_top_short_1100mhz,bench_latency_cycles,12
lpm_top_short_1100mhz,bench_load_end_ns,13785.1
lpm_top_short_1100mhz,bench_load_start_ns,6330.4
lpm_top_short_1100mhz,bench_lookup_mps,961.538
lpm_top_short_1100mhz,cell_area_um2,1283.89
lpm_top_short_1100mhz,core_area_um2,246520
lpm_top_short_1100mhz,die_area_um2,253172
lpm_top_short_1100mhz,excepted_endpoints,8
lpm_top_short_1100mhz,exceptions,6
lpm_top_short_1100mhz,hold_slack_ns,0.010836
lpm_top_short_1100mhz,max_delays_ns,0.909
lpm_top_short_1100mhz,period_ns,0.909
lpm_top_short_1100mhz,power_mw,162.245
lpm_top_short_1100mhz,setup_slack_ns,0.097561
lpm_top_short_1100mhz,synth_cells,4020
lpm_top_short_1100mhz,timed_endpoints,8418
lpm_top_short_1100mhz,wire_length_um,345654
lpm_top_short_eco,bench_idle_end_ns,17025
lpm_top_short_eco,bench_idle_start_ns,14977
lpm_top_short_eco,bench_latency_cycles,12
lpm_top_short_eco,bench_load_end_ns,14707.5
lpm_top_short_eco,bench_load_start_ns,6515.5
lpm_top_short_eco,bench_lookup_mps,875
lpm_top_short_eco,cell_area_um2,1242.33
lpm_top_short_eco,core_area_um2,246520
lpm_top_short_eco,die_area_um2,253172
lpm_top_short_eco,excepted_endpoints,8
lpm_top_short_eco,exceptions,6
lpm_top_short_eco,hold_slack_ns,0.011293
lpm_top_short_eco,max_delays_ns,1
lpm_top_short_eco,period_ns,1
lpm_top_short_eco,power_mw,156.844
lpm_top_short_eco,setup_slack_ns,0.108683
lpm_top_short_eco,synth_cells,3968
lpm_top_short_eco,timed_endpoints,8418
lpm_top_short_eco,wire_length_um,342996
lpm_top_short_metal,bench_idle_end_ns,17025
lpm_top_short_metal,bench_idle_start_ns,14977
lpm_top_short_metal,bench_latency_cycles,12
lpm_top_short_metal,bench_load_end_ns,14707.5
lpm_top_short_metal,bench_load_start_ns,6515.5
lpm_top_short_metal,bench_lookup_mps,875
lpm_top_short_metal,cell_area_um2,1254.23
lpm_top_short_metal,core_area_um2,246520
lpm_top_short_metal,die_area_um2,253172
lpm_top_short_metal,excepted_endpoints,8
lpm_top_short_metal,exceptions,6
lpm_top_short_metal,hold_slack_ns,0.011689
lpm_top_short_metal,max_delays_ns,1
lpm_top_short_metal,period_ns,1
lpm_top_short_metal,power_mw,156.848
lpm_top_short_metal,setup_slack_ns,0.108683
lpm_top_short_metal,synth_cells,3968
lpm_top_short_metal,timed_endpoints,8418
lpm_top_short_metal,wire_length_um,343054
lpm_top_short_spare,bench_idle_end_ns,17025
lpm_top_short_spare,bench_idle_start_ns,14977
lpm_top_short_spare,bench_latency_cycles,12
lpm_top_short_spare,bench_load_end_ns,14707.5
lpm_top_short_spare,bench_load_start_ns,6515.5
lpm_top_short_spare,bench_lookup_mps,875
lpm_top_short_spare,cell_area_um2,1254.23
lpm_top_short_spare,core_area_um2,246520
lpm_top_short_spare,die_area_um2,253172
lpm_top_short_spare,excepted_endpoints,8
lpm_top_short_spare,exceptions,6
lpm_top_short_spare,hold_slack_ns,0.011689
lpm_top_short_spare,max_delays_ns,1
lpm_top_short_spare,period_ns,1
lpm_top_short_spare,power_mw,156.848
lpm_top_short_spare,setup_slack_ns,0.108683
lpm_top_short_spare,synth_cells,3968
lpm_top_short_spare,timed_endpoints,8418
lpm_top_short_spare,wire_length_um,343054
lpm_top_spare,bench_idle_end_ns,17025
lpm_top_spare,bench_idle_start_ns,14977
lpm_top_spare,bench_latency_cycles,12
lpm_top_spare,bench_load_end_ns,14707.5
lpm_top_spare,bench_load_start_ns,6515.5
lpm_top_spare,bench_lookup_mps,875
lpm_top_spare,cell_area_um2,1253.41
lpm_top_spare,core_area_um2,246520
lpm_top_spare,die_area_um2,275188
lpm_top_spare,excepted_endpoints,8
lpm_top_spare,exceptions,6
lpm_top_spare,hold_slack_ns,0.01268
lpm_top_spare,max_delays_ns,1
lpm_top_spare,period_ns,1
lpm_top_spare,power_mw,156.827
lpm_top_spare,setup_slack_ns,0.077185
lpm_top_spare,synth_cells,3968
lpm_top_spare,timed_endpoints,8418
lpm_top_spare,wire_length_um,344947
lpm_update,bench_idle_end_ns,17025
lpm_update,bench_idle_start_ns,14977
lpm_update,bench_latency_cycles,12
lpm_update,bench_load_end_ns,14707.5
lpm_update,bench_load_start_ns,6515.5
lpm_update,bench_lookup_mps,875
lpm_update,cell_area_um2,2769.44
lpm_update,core_area_um2,5813.34
lpm_update,die_area_um2,6490.78
lpm_update,excepted_endpoints,128
lpm_update,exceptions,14
lpm_update,hold_slack_ns,0.004944
lpm_update,max_delays_ns,1
lpm_update,period_ns,1
lpm_update,power_mw,9.17207
lpm_update,setup_slack_ns,0.015951
lpm_update,synth_cells,15370
lpm_update,timed_endpoints,15404
lpm_update,wire_length_um,110411
lpm_update_1100mhz,bench_idle_end_ns,15910.4
lpm_update_1100mhz,bench_idle_start_ns,14046.8
lpm_update_1100mhz,bench_latency_cycles,12
lpm_update_1100mhz,bench_load_end_ns,13785.1
lpm_update_1100mhz,bench_load_start_ns,6330.4
lpm_update_1100mhz,bench_lookup_mps,961.538
lpm_update_1100mhz,cell_area_um2,2801.36
lpm_update_1100mhz,core_area_um2,5813.34
lpm_update_1100mhz,die_area_um2,6490.78
lpm_update_1100mhz,excepted_endpoints,128
lpm_update_1100mhz,exceptions,14
lpm_update_1100mhz,hold_slack_ns,0.006274
lpm_update_1100mhz,max_delays_ns,0.909
lpm_update_1100mhz,period_ns,0.909
lpm_update_1100mhz,power_mw,9.37119
lpm_update_1100mhz,setup_slack_ns,0.015178
lpm_update_1100mhz,synth_cells,15378
lpm_update_1100mhz,timed_endpoints,15408
lpm_update_1100mhz,wire_length_um,111508
lpm_update_metal,bench_idle_end_ns,17025
lpm_update_metal,bench_idle_start_ns,14977
lpm_update_metal,bench_latency_cycles,12
lpm_update_metal,bench_load_end_ns,14707.5
lpm_update_metal,bench_load_start_ns,6515.5
lpm_update_metal,bench_lookup_mps,875
lpm_update_metal,cell_area_um2,2802.14
lpm_update_metal,core_area_um2,5813.34
lpm_update_metal,die_area_um2,6490.78
lpm_update_metal,excepted_endpoints,128
lpm_update_metal,exceptions,14
lpm_update_metal,hold_slack_ns,0.005643
lpm_update_metal,max_delays_ns,1
lpm_update_metal,period_ns,1
lpm_update_metal,power_mw,9.17585
lpm_update_metal,setup_slack_ns,0.016105
lpm_update_metal,synth_cells,15335
lpm_update_metal,timed_endpoints,15406
lpm_update_metal,wire_length_um,111715
lpm_update_spare,bench_idle_end_ns,17025
lpm_update_spare,bench_idle_start_ns,14977
lpm_update_spare,bench_latency_cycles,12
lpm_update_spare,bench_load_end_ns,14707.5
lpm_update_spare,bench_load_start_ns,6515.5
lpm_update_spare,bench_lookup_mps,875
lpm_update_spare,cell_area_um2,2802.14
lpm_update_spare,core_area_um2,5813.34
lpm_update_spare,die_area_um2,6490.78
lpm_update_spare,excepted_endpoints,128
lpm_update_spare,exceptions,14
lpm_update_spare,hold_slack_ns,0.005643
lpm_update_spare,max_delays_ns,1
lpm_update_spare,period_ns,1
lpm_update_spare,power_mw,9.17528
lpm_update_spare,setup_slack_ns,0.016105
lpm_update_spare,synth_cells,15512
lpm_update_spare,timed_endpoints,15404
lpm_update_spare,wire_length_um,111588
