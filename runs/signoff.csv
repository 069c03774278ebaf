name,figure,value
hvx,bench_uncontended_latency_cycles,8
hvx,bench_vectors_per_kilocycle,3773
hvx,cell_area_um2,7127.32
hvx,core_area_um2,16037.4
hvx,die_area_um2,16593.9
hvx,excepted_endpoints,248
hvx,exceptions,18
hvx,hold_slack_ns,0.011944
hvx,max_delays_ns,0.941
hvx,period_ns,0.941
hvx,power_mw,41.7403
hvx,setup_slack_ns,0.055971
hvx,synth_cells,29024
hvx,timed_endpoints,50254
hvx,wire_length_um,314264
hvx_compact,bench_uncontended_latency_cycles,8
hvx_compact,bench_vectors_per_kilocycle,3773
hvx_compact,cell_area_um2,7540.83
hvx_compact,core_area_um2,13485.9
hvx_compact,die_area_um2,13996.8
hvx_compact,excepted_endpoints,248
hvx_compact,exceptions,18
hvx_compact,hold_slack_ns,0.00425
hvx_compact,max_delays_ns,0.941
hvx_compact,period_ns,0.941
hvx_compact,power_mw,41.528
hvx_compact,setup_slack_ns,0.054732
hvx_compact,synth_cells,30898
hvx_compact,timed_endpoints,50272
hvx_compact,wire_length_um,308712
hvx_eco,bench_uncontended_latency_cycles,8
hvx_eco,bench_vectors_per_kilocycle,3773
hvx_eco,cell_area_um2,7178.93
hvx_eco,core_area_um2,16037.4
hvx_eco,die_area_um2,16593.9
hvx_eco,excepted_endpoints,248
hvx_eco,exceptions,18
hvx_eco,hold_slack_ns,0.011944
hvx_eco,max_delays_ns,0.941
hvx_eco,period_ns,0.941
hvx_eco,power_mw,41.7655
hvx_eco,setup_slack_ns,0.017801
hvx_eco,synth_cells,29033
hvx_eco,timed_endpoints,50254
hvx_eco,wire_length_um,322357
hvx_fast,bench_uncontended_latency_cycles,8
hvx_fast,bench_vectors_per_kilocycle,3780
hvx_fast,cell_area_um2,7448.95
hvx_fast,core_area_um2,16037.4
hvx_fast,die_area_um2,16593.9
hvx_fast,excepted_endpoints,248
hvx_fast,exceptions,18
hvx_fast,hold_slack_ns,0.009943
hvx_fast,max_delays_ns,2.4
hvx_fast,period_ns,0.8
hvx_fast,power_mw,46.0915
hvx_fast,setup_slack_ns,0.001794
hvx_fast,synth_cells,29290
hvx_fast,timed_endpoints,50264
hvx_fast,wire_length_um,327040
hvx_fast_idle,bench_uncontended_latency_cycles,8
hvx_fast_idle,bench_vectors_per_kilocycle,3780
hvx_fast_idle,cell_area_um2,7459.41
hvx_fast_idle,core_area_um2,16037.4
hvx_fast_idle,die_area_um2,16593.9
hvx_fast_idle,excepted_endpoints,248
hvx_fast_idle,exceptions,18
hvx_fast_idle,hold_slack_ns,0.009887
hvx_fast_idle,max_delays_ns,2.4
hvx_fast_idle,period_ns,0.8
hvx_fast_idle,power_mw,46.0552
hvx_fast_idle,setup_slack_ns,-0.004985
hvx_fast_idle,synth_cells,29450
hvx_fast_idle,timed_endpoints,50288
hvx_fast_idle,wire_length_um,319456
hvx_metal,bench_uncontended_latency_cycles,8
hvx_metal,bench_vectors_per_kilocycle,3773
hvx_metal,cell_area_um2,7445.35
hvx_metal,core_area_um2,16037.4
hvx_metal,die_area_um2,16593.9
hvx_metal,excepted_endpoints,248
hvx_metal,exceptions,18
hvx_metal,hold_slack_ns,0.010779
hvx_metal,max_delays_ns,0.941
hvx_metal,period_ns,0.941
hvx_metal,power_mw,41.7943
hvx_metal,setup_slack_ns,0.018621
hvx_metal,synth_cells,28830
hvx_metal,timed_endpoints,50272
hvx_metal,wire_length_um,315286
hvx_spare,bench_uncontended_latency_cycles,8
hvx_spare,bench_vectors_per_kilocycle,3773
hvx_spare,cell_area_um2,7322.43
hvx_spare,core_area_um2,16037.4
hvx_spare,die_area_um2,16593.9
hvx_spare,excepted_endpoints,248
hvx_spare,exceptions,18
hvx_spare,hold_slack_ns,0.011943
hvx_spare,max_delays_ns,0.941
hvx_spare,period_ns,0.941
hvx_spare,power_mw,41.7975
hvx_spare,setup_slack_ns,0.017801
hvx_spare,synth_cells,29033
hvx_spare,timed_endpoints,50254
hvx_spare,wire_length_um,323620
hvx_split,bench_uncontended_latency_cycles,8
hvx_split,bench_vectors_per_kilocycle,3773
hvx_split,cell_area_um2,7809.69
hvx_split,core_area_um2,19508.4
hvx_split,die_area_um2,20121.8
hvx_split,excepted_endpoints,248
hvx_split,exceptions,18
hvx_split,hold_slack_ns,0.009352
hvx_split,max_delays_ns,2.823
hvx_split,period_ns,0.941
hvx_split,power_mw,54.9675
hvx_split,setup_slack_ns,0.040644
hvx_split,synth_cells,31258
hvx_split,timed_endpoints,51584
hvx_split,wire_length_um,355685
