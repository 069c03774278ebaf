name,figure,value
hvx,bench_uncontended_latency_cycles,8
hvx,bench_vectors_per_kilocycle,3773
hvx,cell_area_um2,7296.37
hvx,core_area_um2,16037.4
hvx,die_area_um2,16593.9
hvx,excepted_endpoints,248
hvx,exceptions,18
hvx,hold_slack_ns,0.00672
hvx,max_delays_ns,0.941
hvx,period_ns,0.941
hvx,power_mw,42.2399
hvx,setup_slack_ns,0.071449
hvx,synth_cells,28736
hvx,timed_endpoints,50254
hvx,wire_length_um,323690
hvx_compact,bench_uncontended_latency_cycles,8
hvx_compact,bench_vectors_per_kilocycle,3773
hvx_compact,cell_area_um2,7669.17
hvx_compact,core_area_um2,13485.9
hvx_compact,die_area_um2,13996.8
hvx_compact,excepted_endpoints,248
hvx_compact,exceptions,18
hvx_compact,hold_slack_ns,0.004949
hvx_compact,max_delays_ns,0.941
hvx_compact,period_ns,0.941
hvx_compact,power_mw,42.0102
hvx_compact,setup_slack_ns,0.074009
hvx_compact,synth_cells,30951
hvx_compact,timed_endpoints,50272
hvx_compact,wire_length_um,306457
hvx_eco,bench_uncontended_latency_cycles,8
hvx_eco,bench_vectors_per_kilocycle,3773
hvx_eco,cell_area_um2,7347.77
hvx_eco,core_area_um2,16037.4
hvx_eco,die_area_um2,16593.9
hvx_eco,excepted_endpoints,248
hvx_eco,exceptions,18
hvx_eco,hold_slack_ns,0.006318
hvx_eco,max_delays_ns,0.941
hvx_eco,period_ns,0.941
hvx_eco,power_mw,42.2648
hvx_eco,setup_slack_ns,0.04078
hvx_eco,synth_cells,28847
hvx_eco,timed_endpoints,50254
hvx_eco,wire_length_um,332281
hvx_fast,bench_uncontended_latency_cycles,8
hvx_fast,bench_vectors_per_kilocycle,3780
hvx_fast,cell_area_um2,7606.2
hvx_fast,core_area_um2,16037.4
hvx_fast,die_area_um2,16593.9
hvx_fast,excepted_endpoints,248
hvx_fast,exceptions,18
hvx_fast,hold_slack_ns,0.005133
hvx_fast,max_delays_ns,2.4
hvx_fast,period_ns,0.8
hvx_fast,power_mw,46.5766
hvx_fast,setup_slack_ns,0.007013
hvx_fast,synth_cells,29281
hvx_fast,timed_endpoints,50264
hvx_fast,wire_length_um,327014
hvx_fast_idle,bench_uncontended_latency_cycles,8
hvx_fast_idle,bench_vectors_per_kilocycle,3780
hvx_fast_idle,cell_area_um2,7530.58
hvx_fast_idle,core_area_um2,16037.4
hvx_fast_idle,die_area_um2,16593.9
hvx_fast_idle,excepted_endpoints,248
hvx_fast_idle,exceptions,18
hvx_fast_idle,hold_slack_ns,0.007381
hvx_fast_idle,max_delays_ns,2.4
hvx_fast_idle,period_ns,0.8
hvx_fast_idle,power_mw,45.908
hvx_fast_idle,setup_slack_ns,0.006561
hvx_fast_idle,synth_cells,29299
hvx_fast_idle,timed_endpoints,50288
hvx_fast_idle,wire_length_um,331504
hvx_metal,bench_uncontended_latency_cycles,8
hvx_metal,bench_vectors_per_kilocycle,3773
hvx_metal,cell_area_um2,7494.15
hvx_metal,core_area_um2,16037.4
hvx_metal,die_area_um2,16593.9
hvx_metal,excepted_endpoints,248
hvx_metal,exceptions,18
hvx_metal,hold_slack_ns,0.006659
hvx_metal,max_delays_ns,0.941
hvx_metal,period_ns,0.941
hvx_metal,power_mw,42.0721
hvx_metal,setup_slack_ns,0.040702
hvx_metal,synth_cells,28781
hvx_metal,timed_endpoints,50264
hvx_metal,wire_length_um,334652
hvx_spare,bench_uncontended_latency_cycles,8
hvx_spare,bench_vectors_per_kilocycle,3773
hvx_spare,cell_area_um2,7494.15
hvx_spare,core_area_um2,16037.4
hvx_spare,die_area_um2,16593.9
hvx_spare,excepted_endpoints,248
hvx_spare,exceptions,18
hvx_spare,hold_slack_ns,0.006435
hvx_spare,max_delays_ns,0.941
hvx_spare,period_ns,0.941
hvx_spare,power_mw,42.2932
hvx_spare,setup_slack_ns,0.040755
hvx_spare,synth_cells,28847
hvx_spare,timed_endpoints,50254
hvx_spare,wire_length_um,333519
hvx_split,bench_uncontended_latency_cycles,8
hvx_split,bench_vectors_per_kilocycle,3773
hvx_split,cell_area_um2,7835.55
hvx_split,core_area_um2,19508.4
hvx_split,die_area_um2,20121.8
hvx_split,excepted_endpoints,248
hvx_split,exceptions,18
hvx_split,hold_slack_ns,0.008553
hvx_split,max_delays_ns,0.941
hvx_split,period_ns,0.941
hvx_split,power_mw,55.1771
hvx_split,setup_slack_ns,0.016527
hvx_split,synth_cells,31617
hvx_split,timed_endpoints,51584
hvx_split,wire_length_um,359147
