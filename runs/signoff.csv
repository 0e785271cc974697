name,figure,value
idd_slice,bench_latency_cycles,8412
idd_slice,bench_throughput_mbps,389.4
idd_slice,cell_area_um2,12298.8
idd_slice,core_area_um2,27613.4
idd_slice,die_area_um2,28356.4
idd_slice,excepted_endpoints,38654
idd_slice,exceptions,23
idd_slice,hold_slack_ns,0.007232
idd_slice,max_delays_ns,11.25
idd_slice,period_ns,1.25
idd_slice,power_mw,31.268
idd_slice,setup_slack_ns,0.026584
idd_slice,synth_cells,89361
idd_slice,timed_endpoints,47786
idd_slice,wire_length_um,394374
