name,figure,value
tre_slice,bench_headers_per_kcycle,500
tre_slice,bench_headers_per_kcycle_one_slice,500
tre_slice,bench_latency_cycles,21
tre_slice,bench_update_cycles_per_slice,63
tre_slice,cell_area_um2,5118.27
tre_slice,core_area_um2,16254.5
tre_slice,die_area_um2,17043.9
tre_slice,excepted_endpoints,0
tre_slice,exceptions,3
tre_slice,hold_slack_ns,0.002781
tre_slice,period_ns,1
tre_slice,power_mw,50.0725
tre_slice,setup_slack_ns,0.029626
tre_slice,synth_cells,22632
tre_slice,timed_endpoints,32504
tre_slice,wire_length_um,351299
tre_slice_eco,bench_headers_per_kcycle,500
tre_slice_eco,bench_headers_per_kcycle_one_slice,500
tre_slice_eco,bench_latency_cycles,21
tre_slice_eco,bench_update_cycles_per_slice,63
tre_slice_eco,cell_area_um2,5122.22
tre_slice_eco,core_area_um2,16254.5
tre_slice_eco,die_area_um2,17043.9
tre_slice_eco,excepted_endpoints,0
tre_slice_eco,exceptions,2
tre_slice_eco,hold_slack_ns,0.005015
tre_slice_eco,period_ns,1
tre_slice_eco,power_mw,50.1207
tre_slice_eco,setup_slack_ns,0.01063
tre_slice_eco,synth_cells,22632
tre_slice_eco,timed_endpoints,32504
tre_slice_eco,wire_length_um,351166
tre_top,bench_headers_per_kcycle,500
tre_top,bench_headers_per_kcycle_one_slice,500
tre_top,bench_latency_cycles,21
tre_top,bench_update_cycles_per_slice,63
tre_top,cell_area_um2,11877.2
tre_top,core_area_um2,171512
tre_top,die_area_um2,173308
tre_top,excepted_endpoints,4308
tre_top,exceptions,13
tre_top,hold_slack_ns,0.001324
tre_top,max_delays_ns,1
tre_top,period_ns,1
tre_top,power_mw,435.228
tre_top,setup_slack_ns,0.040798
tre_top,synth_cells,45841
tre_top,timed_endpoints,72186
tre_top,wire_length_um,754240
