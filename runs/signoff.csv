name,figure,value
srh_pipe,bench_encap_per_kcycle,1000
srh_pipe,bench_hdr_per_kcycle,1000
srh_pipe,bench_latency_cycles,9
srh_pipe,bench_workload_end_ns,7343
srh_pipe,bench_workload_start_ns,5343
srh_pipe,cell_area_um2,4390.65
srh_pipe,core_area_um2,10928.7
srh_pipe,die_area_um2,11018.3
srh_pipe,excepted_endpoints,0
srh_pipe,exceptions,4
srh_pipe,hold_slack_ns,0.002357
srh_pipe,period_ns,1
srh_pipe,power_mw,21.4241
srh_pipe,setup_slack_ns,0.051767
srh_pipe,synth_cells,19940
srh_pipe,timed_endpoints,33278
srh_pipe,wire_length_um,195825
