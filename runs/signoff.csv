name,figure,value
lze_slice,bench_compress_bytes_per_cycle,2.897
lze_slice,bench_compress_mean_bytes_per_cycle,2.942
lze_slice,bench_decode_latency_cycles,6
lze_slice,bench_decompress_bytes_per_cycle,7.877
lze_slice,bench_decompress_peak_bytes_per_cycle,8
lze_slice,bench_hash_lanes,3
lze_slice,cell_area_um2,8890.49
lze_slice,compress_bytes_per_lane_cycle,0.965667
lze_slice,core_area_um2,20384.6
lze_slice,die_area_um2,20700.2
lze_slice,excepted_endpoints,0
lze_slice,exceptions,2
lze_slice,hold_slack_ns,0.008594
lze_slice,period_ns,1.111
lze_slice,power_mw,77.535
lze_slice,setup_slack_ns,0.036418
lze_slice,synth_cells,56019
lze_slice,timed_endpoints,41346
lze_slice,wire_length_um,448026
lze_slice_lanes4,bench_compress_bytes_per_cycle,3.892
lze_slice_lanes4,bench_compress_mean_bytes_per_cycle,3.901
lze_slice_lanes4,bench_decode_latency_cycles,6
lze_slice_lanes4,bench_decompress_bytes_per_cycle,7.877
lze_slice_lanes4,bench_decompress_peak_bytes_per_cycle,8
lze_slice_lanes4,bench_hash_lanes,4
lze_slice_lanes4,cell_area_um2,10020.7
lze_slice_lanes4,compress_bytes_per_lane_cycle,0.973
lze_slice_lanes4,core_area_um2,20384.6
lze_slice_lanes4,die_area_um2,20700.2
lze_slice_lanes4,excepted_endpoints,0
lze_slice_lanes4,exceptions,2
lze_slice_lanes4,hold_slack_ns,0.010869
lze_slice_lanes4,period_ns,1.111
lze_slice_lanes4,power_mw,80.3108
lze_slice_lanes4,setup_slack_ns,0.041663
lze_slice_lanes4,synth_cells,63065
lze_slice_lanes4,timed_endpoints,45414
lze_slice_lanes4,wire_length_um,509982
lze_top,bench_compress_bytes_per_cycle,22.645
lze_top,bench_compress_mean_bytes_per_cycle,22.9
lze_top,bench_decompress_bytes_per_cycle,61.644
lze_top,bench_decompress_peak_bytes_per_cycle,64
lze_top,bench_hash_lanes,3
lze_top,cell_area_um2,14077.1
lze_top,compress_bytes_per_lane_cycle,0.943542
lze_top,core_area_um2,275435
lze_top,die_area_um2,276601
lze_top,excepted_endpoints,380
lze_top,exceptions,18
lze_top,hold_slack_ns,0.007487
lze_top,max_delays_ns,17.222
lze_top,period_ns,1.111
lze_top,power_mw,646.369
lze_top,setup_slack_ns,0.053119
lze_top,synth_cells,47484
lze_top,timed_endpoints,109096
lze_top,wire_length_um,1.65697e+06
lze_top_lanes4,bench_compress_bytes_per_cycle,30.173
lze_top_lanes4,bench_compress_mean_bytes_per_cycle,30.313
lze_top_lanes4,bench_decompress_bytes_per_cycle,61.692
lze_top_lanes4,bench_decompress_peak_bytes_per_cycle,64
lze_top_lanes4,bench_hash_lanes,4
lze_top_lanes4,cell_area_um2,14360.8
lze_top_lanes4,compress_bytes_per_lane_cycle,0.942906
lze_top_lanes4,core_area_um2,275435
lze_top_lanes4,die_area_um2,276601
lze_top_lanes4,excepted_endpoints,380
lze_top_lanes4,exceptions,18
lze_top_lanes4,hold_slack_ns,0.001547
lze_top_lanes4,max_delays_ns,17.222
lze_top_lanes4,period_ns,1.111
lze_top_lanes4,power_mw,671.293
lze_top_lanes4,setup_slack_ns,0.029715
lze_top_lanes4,synth_cells,47486
lze_top_lanes4,timed_endpoints,109200
lze_top_lanes4,wire_length_um,1.69562e+06
lze_top_lanes4_eco1,bench_compress_bytes_per_cycle,30.173
lze_top_lanes4_eco1,bench_compress_mean_bytes_per_cycle,30.313
lze_top_lanes4_eco1,bench_decompress_bytes_per_cycle,61.692
lze_top_lanes4_eco1,bench_decompress_peak_bytes_per_cycle,64
lze_top_lanes4_eco1,bench_hash_lanes,4
lze_top_lanes4_eco1,bench_limit_compress_bytes_per_cycle,30.18
lze_top_lanes4_eco1,bench_limit_decompress_bytes_per_cycle,61.324
lze_top_lanes4_eco1,cell_area_um2,14918.9
lze_top_lanes4_eco1,compress_bytes_per_lane_cycle,0.942906
lze_top_lanes4_eco1,core_area_um2,275435
lze_top_lanes4_eco1,die_area_um2,276601
lze_top_lanes4_eco1,excepted_endpoints,384
lze_top_lanes4_eco1,exceptions,18
lze_top_lanes4_eco1,hold_slack_ns,0.007179
lze_top_lanes4_eco1,max_delays_ns,17.222
lze_top_lanes4_eco1,period_ns,1.111
lze_top_lanes4_eco1,power_mw,672.115
lze_top_lanes4_eco1,setup_slack_ns,0.002719
lze_top_lanes4_eco1,synth_cells,48702
lze_top_lanes4_eco1,timed_endpoints,110248
lze_top_lanes4_eco1,wire_length_um,1.77465e+06
