name,figure,value
mvr_cluster,bench_expand_end_ns,2585.66
mvr_cluster,bench_expand_start_ns,546.447
mvr_cluster,bench_first_meshlet_cycles,2709
mvr_cluster,bench_idle_end_ns,14906.6
mvr_cluster,bench_idle_latency_cycles,19
mvr_cluster,bench_idle_start_ns,11906.6
mvr_cluster,bench_input_cycles_first,484
mvr_cluster,bench_input_cycles_max,487
mvr_cluster,bench_input_cycles_min,484
mvr_cluster,bench_load_end_ns,9670.37
mvr_cluster,bench_load_start_ns,5829.26
mvr_cluster,bench_meshlet_cycles,512
mvr_cluster,bench_meshlet_residence_cycles,3008
mvr_cluster,bench_vertex_gap_cycles,0
mvr_cluster,cell_area_um2,8183.77
mvr_cluster,core_area_um2,248682
mvr_cluster,die_area_um2,248682
mvr_cluster,excepted_endpoints,1195
mvr_cluster,exceptions,24
mvr_cluster,hold_slack_ns,0.002019
mvr_cluster,max_delays_ns,0.938
mvr_cluster,period_ns,0.938
mvr_cluster,power_mw,348.605
mvr_cluster,setup_slack_ns,0.003442
mvr_cluster,synth_cells,31929
mvr_cluster,timed_endpoints,61866
mvr_cluster,wire_length_um,1.10655e+06
mvr_slice,bench_expand_end_ns,2585.66
mvr_slice,bench_expand_start_ns,546.447
mvr_slice,bench_first_meshlet_cycles,2709
mvr_slice,bench_idle_end_ns,14906.6
mvr_slice,bench_idle_latency_cycles,19
mvr_slice,bench_idle_start_ns,11906.6
mvr_slice,bench_input_cycles_first,484
mvr_slice,bench_input_cycles_max,487
mvr_slice,bench_input_cycles_min,484
mvr_slice,bench_load_end_ns,9670.37
mvr_slice,bench_load_start_ns,5829.26
mvr_slice,bench_meshlet_cycles,512
mvr_slice,bench_meshlet_residence_cycles,3008
mvr_slice,bench_vertex_gap_cycles,0
mvr_slice,cell_area_um2,4598.43
mvr_slice,core_area_um2,19719.6
mvr_slice,die_area_um2,20965.1
mvr_slice,excepted_endpoints,0
mvr_slice,exceptions,6
mvr_slice,hold_slack_ns,0.001116
mvr_slice,period_ns,0.938
mvr_slice,power_mw,38.0627
mvr_slice,setup_slack_ns,0.004534
mvr_slice,synth_cells,23716
mvr_slice,timed_endpoints,37470
mvr_slice,wire_length_um,222442
