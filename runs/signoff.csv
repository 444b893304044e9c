name,figure,value
tcm_slice,bench_tap_gbps,1024
tcm_slice,bench_window_end_ns,52434
tcm_slice,bench_window_start_ns,4434
tcm_slice,cell_area_um2,11097.2
tcm_slice,core_area_um2,37940.1
tcm_slice,die_area_um2,39676.4
tcm_slice,excepted_endpoints,0
tcm_slice,exceptions,4
tcm_slice,hold_slack_ns,-0.014395
tcm_slice,period_ns,1
tcm_slice,power_mw,54.9665
tcm_slice,setup_slack_ns,-0.068284
tcm_slice,synth_cells,64754
tcm_slice,timed_endpoints,66920
tcm_slice,wire_length_um,652339
