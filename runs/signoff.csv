name,figure,value
hvx,bench_uncontended_latency_cycles,8
hvx,bench_vectors_per_kilocycle,3773
hvx,cell_area_um2,7166.89
hvx,core_area_um2,16037.4
hvx,die_area_um2,16593.9
hvx,excepted_endpoints,248
hvx,exceptions,18
hvx,hold_slack_ns,0.001588
hvx,max_delays_ns,0.941
hvx,period_ns,0.941
hvx,power_mw,41.8261
hvx,setup_slack_ns,0.042198
hvx,synth_cells,29024
hvx,timed_endpoints,50254
hvx,wire_length_um,320467
hvx_compact,bench_uncontended_latency_cycles,8
hvx_compact,bench_vectors_per_kilocycle,3773
hvx_compact,cell_area_um2,7535.22
hvx_compact,core_area_um2,13485.9
hvx_compact,die_area_um2,13996.8
hvx_compact,excepted_endpoints,248
hvx_compact,exceptions,18
hvx_compact,hold_slack_ns,0.005235
hvx_compact,max_delays_ns,0.941
hvx_compact,period_ns,0.941
hvx_compact,power_mw,41.4209
hvx_compact,setup_slack_ns,0.052285
hvx_compact,synth_cells,30898
hvx_compact,timed_endpoints,50272
hvx_compact,wire_length_um,308224
hvx_eco,bench_uncontended_latency_cycles,8
hvx_eco,bench_vectors_per_kilocycle,3773
hvx_eco,cell_area_um2,7222.14
hvx_eco,core_area_um2,16037.4
hvx_eco,die_area_um2,16593.9
hvx_eco,excepted_endpoints,248
hvx_eco,exceptions,18
hvx_eco,hold_slack_ns,0.001886
hvx_eco,max_delays_ns,0.941
hvx_eco,period_ns,0.941
hvx_eco,power_mw,41.8537
hvx_eco,setup_slack_ns,0.019252
hvx_eco,synth_cells,29033
hvx_eco,timed_endpoints,50254
hvx_eco,wire_length_um,328490
hvx_fast,bench_uncontended_latency_cycles,8
hvx_fast,bench_vectors_per_kilocycle,3780
hvx_fast,cell_area_um2,7502.98
hvx_fast,core_area_um2,16037.4
hvx_fast,die_area_um2,16593.9
hvx_fast,excepted_endpoints,248
hvx_fast,exceptions,18
hvx_fast,hold_slack_ns,0.017341
hvx_fast,max_delays_ns,2.4
hvx_fast,period_ns,0.8
hvx_fast,power_mw,46.2079
hvx_fast,setup_slack_ns,0.007915
hvx_fast,synth_cells,29290
hvx_fast,timed_endpoints,50264
hvx_fast,wire_length_um,328180
hvx_fast_idle,bench_uncontended_latency_cycles,8
hvx_fast_idle,bench_vectors_per_kilocycle,3780
hvx_fast_idle,cell_area_um2,7532.74
hvx_fast_idle,core_area_um2,16037.4
hvx_fast_idle,die_area_um2,16593.9
hvx_fast_idle,excepted_endpoints,248
hvx_fast_idle,exceptions,18
hvx_fast_idle,hold_slack_ns,0.016995
hvx_fast_idle,max_delays_ns,2.4
hvx_fast_idle,period_ns,0.8
hvx_fast_idle,power_mw,45.9718
hvx_fast_idle,setup_slack_ns,0.005681
hvx_fast_idle,synth_cells,29450
hvx_fast_idle,timed_endpoints,50288
hvx_fast_idle,wire_length_um,324393
hvx_metal,bench_uncontended_latency_cycles,8
hvx_metal,bench_vectors_per_kilocycle,3773
hvx_metal,cell_area_um2,7341.32
hvx_metal,core_area_um2,16037.4
hvx_metal,die_area_um2,16593.9
hvx_metal,excepted_endpoints,248
hvx_metal,exceptions,18
hvx_metal,hold_slack_ns,0.0118
hvx_metal,max_delays_ns,0.941
hvx_metal,period_ns,0.941
hvx_metal,power_mw,41.4173
hvx_metal,setup_slack_ns,0.007395
hvx_metal,synth_cells,28830
hvx_metal,timed_endpoints,50272
hvx_metal,wire_length_um,313018
hvx_spare,bench_uncontended_latency_cycles,8
hvx_spare,bench_vectors_per_kilocycle,3773
hvx_spare,cell_area_um2,7367.19
hvx_spare,core_area_um2,16037.4
hvx_spare,die_area_um2,16593.9
hvx_spare,excepted_endpoints,248
hvx_spare,exceptions,18
hvx_spare,hold_slack_ns,0.000488
hvx_spare,max_delays_ns,0.941
hvx_spare,period_ns,0.941
hvx_spare,power_mw,41.8888
hvx_spare,setup_slack_ns,0.019252
hvx_spare,synth_cells,29033
hvx_spare,timed_endpoints,50254
hvx_spare,wire_length_um,329644
hvx_split,bench_uncontended_latency_cycles,8
hvx_split,bench_vectors_per_kilocycle,3773
hvx_split,cell_area_um2,7873.74
hvx_split,core_area_um2,19508.4
hvx_split,die_area_um2,20121.8
hvx_split,excepted_endpoints,248
hvx_split,exceptions,18
hvx_split,hold_slack_ns,0.008851
hvx_split,max_delays_ns,2.823
hvx_split,period_ns,0.941
hvx_split,power_mw,55.5163
hvx_split,setup_slack_ns,0.053383
hvx_split,synth_cells,31258
hvx_split,timed_endpoints,51584
hvx_split,wire_length_um,362797
