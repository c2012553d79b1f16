name,figure,value
mpa_slice,bench_connection_bytes_per_cycle,15.92
mpa_slice,bench_cycles,2208
mpa_slice,bench_first_beat_latency_cycles,21
mpa_slice,bench_ingress_bytes_per_cycle,64
mpa_slice,bench_short_segment_32_bytes_per_cycle,8.03
mpa_slice,bench_short_segment_44_bytes_per_cycle,11.03
mpa_slice,bench_short_segment_48_bytes_per_cycle,12.04
mpa_slice,cell_area_um2,10626.4
mpa_slice,core_area_um2,26572
mpa_slice,die_area_um2,27311.5
mpa_slice,excepted_endpoints,0
mpa_slice,exceptions,2
mpa_slice,hold_slack_ns,0.008207
mpa_slice,period_ns,1
mpa_slice,power_mw,20.5179
mpa_slice,setup_slack_ns,0.036356
mpa_slice,synth_cells,47144
mpa_slice,timed_endpoints,69846
mpa_slice,wire_length_um,529690
mpa_top,bench_connection_bytes_per_cycle,15.92
mpa_top,bench_cycles,2208
mpa_top,bench_first_beat_latency_cycles,21
mpa_top,bench_ingress_bytes_per_cycle,64
mpa_top,bench_short_segment_32_bytes_per_cycle,8.03
mpa_top,bench_short_segment_44_bytes_per_cycle,11.03
mpa_top,bench_short_segment_48_bytes_per_cycle,12.04
mpa_top,cell_area_um2,13666.3
mpa_top,core_area_um2,296882
mpa_top,die_area_um2,299613
mpa_top,excepted_endpoints,3314
mpa_top,exceptions,22
mpa_top,hold_slack_ns,0.008483
mpa_top,max_delays_ns,37
mpa_top,period_ns,10
mpa_top,power_mw,186.579
mpa_top,setup_slack_ns,0.047035
mpa_top,synth_cells,43577
mpa_top,timed_endpoints,109119
mpa_top,wire_length_um,1.81972e+06
