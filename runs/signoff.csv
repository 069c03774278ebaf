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
hvx,power_mw,42.2442
hvx,setup_slack_ns,0.071449
hvx,synth_cells,28736
hvx,timed_endpoints,50254
hvx,wire_length_um,323690
