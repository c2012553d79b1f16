name,figure,value
mpa_slice,bench_connection_bytes_per_cycle,15.92
mpa_slice,bench_cycles,2208
mpa_slice,bench_first_beat_latency_cycles,21
mpa_slice,bench_ingress_bytes_per_cycle,64
mpa_slice,cell_area_um2,10658.6
mpa_slice,core_area_um2,26572
mpa_slice,die_area_um2,27311.5
mpa_slice,excepted_endpoints,0
mpa_slice,exceptions,2
mpa_slice,hold_slack_ns,0.007757
mpa_slice,period_ns,1
mpa_slice,power_mw,31.756
mpa_slice,setup_slack_ns,0.028437
mpa_slice,synth_cells,46926
mpa_slice,timed_endpoints,69836
mpa_slice,wire_length_um,536336
mpa_top,bench_connection_bytes_per_cycle,15.92
mpa_top,bench_cycles,2208
mpa_top,bench_first_beat_latency_cycles,21
mpa_top,bench_ingress_bytes_per_cycle,64
mpa_top,cell_area_um2,14089.4
mpa_top,core_area_um2,296882
mpa_top,die_area_um2,299613
mpa_top,excepted_endpoints,3317
mpa_top,exceptions,23
mpa_top,hold_slack_ns,0.010138
mpa_top,max_delays_ns,37
mpa_top,period_ns,10
mpa_top,power_mw,276.919
mpa_top,setup_slack_ns,0.008169
mpa_top,synth_cells,43987
mpa_top,timed_endpoints,109093
mpa_top,wire_length_um,1.81541e+06
