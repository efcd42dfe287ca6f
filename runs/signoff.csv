name,figure,value
store_queue,bench_searches_per_cycle,2
store_queue,bench_stores_per_cycle,1
store_queue,cell_area_um2,7803.51
store_queue,core_area_um2,16460.2
store_queue,die_area_um2,17052.8
store_queue,excepted_endpoints,108
store_queue,exceptions,10
store_queue,hold_slack_ns,0.005237
store_queue,max_delays_ns,1.176
store_queue,period_ns,1.176
store_queue,power_mw,136.657
store_queue,setup_slack_ns,0.030237
store_queue,synth_cells,49142
store_queue,timed_endpoints,29814
store_queue,wire_length_um,558512
store_queue_b0,bench_searches_per_cycle,2
store_queue_b0,bench_stores_per_cycle,1
store_queue_b0,cell_area_um2,7832.43
store_queue_b0,cells_added_or_resized,250
store_queue_b0,core_area_um2,16460.2
store_queue_b0,die_area_um2,17052.8
store_queue_b0,excepted_endpoints,108
store_queue_b0,exceptions,10
store_queue_b0,hold_slack_ns,0.004544
store_queue_b0,max_delays_ns,1.176
store_queue_b0,period_ns,1.176
store_queue_b0,power_mw,136.759
store_queue_b0,setup_slack_ns,-0.109659
store_queue_b0,synth_cells,47757
store_queue_b0,timed_endpoints,29874
store_queue_b0,wire_length_um,566063
