name,figure,value
store_queue,bench_searches_per_cycle,2
store_queue,bench_stores_per_cycle,1
store_queue,cell_area_um2,7762.14
store_queue,core_area_um2,16460.2
store_queue,die_area_um2,17052.8
store_queue,excepted_endpoints,108
store_queue,exceptions,10
store_queue,hold_slack_ns,0.004689
store_queue,max_delays_ns,1.176
store_queue,period_ns,1.176
store_queue,power_mw,136.582
store_queue,setup_slack_ns,0.047348
store_queue,synth_cells,49142
store_queue,timed_endpoints,29814
store_queue,wire_length_um,559613
