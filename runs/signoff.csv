name,figure,value
dgm_pipe,bench_filter_per_kcycle,1000
dgm_pipe,bench_link_latency_cycles,35
dgm_pipe,bench_one_pipe_per_khalf,1000
dgm_pipe,bench_ring_per_khalf,1000
dgm_pipe,bench_two_pipe_filter_per_kcycle,1000
dgm_pipe,bench_two_pipe_per_khalf,1000
dgm_pipe,cell_area_um2,2353.9
dgm_pipe,core_area_um2,4567.94
dgm_pipe,die_area_um2,4653.59
dgm_pipe,excepted_endpoints,0
dgm_pipe,exceptions,2
dgm_pipe,hold_slack_ns,0.009385
dgm_pipe,period_ns,0.941176
dgm_pipe,power_mw,18.9607
dgm_pipe,setup_slack_ns,0.097602
dgm_pipe,synth_cells,12920
dgm_pipe,timed_endpoints,13264
dgm_pipe,wire_length_um,94234.4
dgm_pipe_eco,bench_filter_per_kcycle,1000
dgm_pipe_eco,bench_link_latency_cycles,35
dgm_pipe_eco,bench_one_pipe_per_khalf,1000
dgm_pipe_eco,bench_ring_per_khalf,1000
dgm_pipe_eco,bench_two_pipe_filter_per_kcycle,1000
dgm_pipe_eco,bench_two_pipe_per_khalf,1000
dgm_pipe_eco,cell_area_um2,2353.9
dgm_pipe_eco,core_area_um2,4567.94
dgm_pipe_eco,die_area_um2,4653.59
dgm_pipe_eco,excepted_endpoints,0
dgm_pipe_eco,exceptions,2
dgm_pipe_eco,hold_slack_ns,0.009385
dgm_pipe_eco,period_ns,0.941176
dgm_pipe_eco,power_mw,18.9614
dgm_pipe_eco,setup_slack_ns,0.097602
dgm_pipe_eco,synth_cells,12924
dgm_pipe_eco,timed_endpoints,13270
dgm_pipe_eco,wire_length_um,94431.8
dgm_top,bench_filter_per_kcycle,1000
dgm_top,bench_link_latency_cycles,35
dgm_top,bench_one_pipe_per_khalf,1000
dgm_top,bench_ring_per_khalf,1000
dgm_top,bench_two_pipe_filter_per_kcycle,1000
dgm_top,bench_two_pipe_per_khalf,1000
dgm_top,cell_area_um2,7242.06
dgm_top,core_area_um2,66438.1
dgm_top,die_area_um2,66438.1
dgm_top,excepted_endpoints,341
dgm_top,exceptions,14
dgm_top,hold_slack_ns,0.008339
dgm_top,max_delays_ns,16.8824
dgm_top,period_ns,0.941176
dgm_top,power_mw,279.296
dgm_top,setup_slack_ns,0.105686
dgm_top,synth_cells,33239
dgm_top,timed_endpoints,41135
dgm_top,wire_length_um,446030
dgm_top_eco,bench_filter_per_kcycle,1000
dgm_top_eco,bench_link_latency_cycles,35
dgm_top_eco,bench_one_pipe_per_khalf,1000
dgm_top_eco,bench_ring_per_khalf,1000
dgm_top_eco,bench_two_pipe_filter_per_kcycle,1000
dgm_top_eco,bench_two_pipe_per_khalf,1000
dgm_top_eco,cell_area_um2,7242.06
dgm_top_eco,core_area_um2,66438.1
dgm_top_eco,die_area_um2,66438.1
dgm_top_eco,excepted_endpoints,343
dgm_top_eco,exceptions,14
dgm_top_eco,hold_slack_ns,0.006421
dgm_top_eco,max_delays_ns,16.8824
dgm_top_eco,period_ns,0.941176
dgm_top_eco,power_mw,279.295
dgm_top_eco,setup_slack_ns,0.105686
dgm_top_eco,synth_cells,33249
dgm_top_eco,timed_endpoints,41143
dgm_top_eco,wire_length_um,448557
