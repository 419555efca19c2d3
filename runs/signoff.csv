name,figure,value
dgm_pipe,bench_filter_per_kcycle,1000
dgm_pipe,bench_link_latency_cycles,35
dgm_pipe,bench_one_pipe_per_khalf,1000
dgm_pipe,bench_ring_per_khalf,1000
dgm_pipe,bench_two_pipe_filter_per_kcycle,1000
dgm_pipe,bench_two_pipe_per_khalf,1000
dgm_pipe,cell_area_um2,2424.13
dgm_pipe,core_area_um2,4567.94
dgm_pipe,die_area_um2,4653.59
dgm_pipe,excepted_endpoints,0
dgm_pipe,exceptions,2
dgm_pipe,hold_slack_ns,0.009256
dgm_pipe,period_ns,0.941176
dgm_pipe,power_mw,19.0615
dgm_pipe,setup_slack_ns,0.082778
dgm_pipe,synth_cells,12920
dgm_pipe,timed_endpoints,13264
dgm_pipe,wire_length_um,95136.4
dgm_top,bench_filter_per_kcycle,1000
dgm_top,bench_link_latency_cycles,35
dgm_top,bench_one_pipe_per_khalf,1000
dgm_top,bench_ring_per_khalf,1000
dgm_top,bench_two_pipe_filter_per_kcycle,1000
dgm_top,bench_two_pipe_per_khalf,1000
dgm_top,cell_area_um2,8248.17
dgm_top,core_area_um2,66438.1
dgm_top,die_area_um2,66438.1
dgm_top,excepted_endpoints,310
dgm_top,exceptions,12
dgm_top,hold_slack_ns,0.008954
dgm_top,max_delays_ns,10.9412
dgm_top,period_ns,0.941176
dgm_top,power_mw,280.483
dgm_top,setup_slack_ns,0.067598
dgm_top,synth_cells,33113
dgm_top,timed_endpoints,41126
dgm_top,wire_length_um,461119
