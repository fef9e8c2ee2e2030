name,figure,value
srh_pipe,bench_encap_per_kcycle,1000
srh_pipe,bench_hdr_per_kcycle,1000
srh_pipe,bench_latency_cycles,9
srh_pipe,bench_workload_end_ns,7375
srh_pipe,bench_workload_start_ns,5375
srh_pipe,cell_area_um2,4406.81
srh_pipe,core_area_um2,11087.8
srh_pipe,die_area_um2,11178.3
srh_pipe,excepted_endpoints,0
srh_pipe,exceptions,4
srh_pipe,hold_slack_ns,0.003543
srh_pipe,period_ns,1
srh_pipe,power_mw,21.4028
srh_pipe,setup_slack_ns,0.028438
srh_pipe,synth_cells,19856
srh_pipe,timed_endpoints,33278
srh_pipe,wire_length_um,195696
srh_pipe_eco,bench_encap_per_kcycle,1000
srh_pipe_eco,bench_hdr_per_kcycle,1000
srh_pipe_eco,bench_latency_cycles,9
srh_pipe_eco,bench_workload_end_ns,7375
srh_pipe_eco,bench_workload_start_ns,5375
srh_pipe_eco,cell_area_um2,4407.08
srh_pipe_eco,core_area_um2,11087.8
srh_pipe_eco,die_area_um2,11178.3
srh_pipe_eco,excepted_endpoints,0
srh_pipe_eco,exceptions,4
srh_pipe_eco,hold_slack_ns,0.003956
srh_pipe_eco,period_ns,1
srh_pipe_eco,power_mw,21.5325
srh_pipe_eco,setup_slack_ns,0.018359
srh_pipe_eco,synth_cells,19856
srh_pipe_eco,timed_endpoints,33278
srh_pipe_eco,wire_length_um,195710
srh_slice,bench_encap_per_kcycle,1000
srh_slice,bench_hdr_per_kcycle,1000
srh_slice,bench_latency_cycles,9
srh_slice,bench_workload_end_ns,7375
srh_slice,bench_workload_start_ns,5375
srh_slice,cell_area_um2,2954.42
srh_slice,core_area_um2,73672.2
srh_slice,die_area_um2,76282.6
srh_slice,excepted_endpoints,371
srh_slice,exceptions,33
srh_slice,hold_slack_ns,0.011039
srh_slice,max_delays_ns,1
srh_slice,period_ns,1
srh_slice,power_mw,129.812
srh_slice,setup_slack_ns,0.031485
srh_slice,synth_cells,6875
srh_slice,timed_endpoints,24217
srh_slice,wire_length_um,514359
srh_slice_eco,bench_encap_per_kcycle,1000
srh_slice_eco,bench_hdr_per_kcycle,1000
srh_slice_eco,bench_latency_cycles,9
srh_slice_eco,bench_workload_end_ns,7375
srh_slice_eco,bench_workload_start_ns,5375
srh_slice_eco,cell_area_um2,2963.52
srh_slice_eco,core_area_um2,73672.2
srh_slice_eco,die_area_um2,76282.6
srh_slice_eco,excepted_endpoints,371
srh_slice_eco,exceptions,33
srh_slice_eco,hold_slack_ns,0.009498
srh_slice_eco,max_delays_ns,1
srh_slice_eco,period_ns,1
srh_slice_eco,power_mw,130.47
srh_slice_eco,setup_slack_ns,0.018306
srh_slice_eco,synth_cells,6875
srh_slice_eco,timed_endpoints,24217
srh_slice_eco,wire_length_um,514222
