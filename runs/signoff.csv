name,figure,value
kv_slice,bench_append_bits_per_cycle,1024
kv_slice,bench_cycles,2222
kv_slice,bench_read_bits_per_cycle,1024
kv_slice,bench_read_latency_cycles,5
kv_slice,bench_stream_latency_cycles,3
kv_slice,cell_area_um2,7508.35
kv_slice,core_area_um2,24786.9
kv_slice,die_area_um2,25580
kv_slice,excepted_endpoints,0
kv_slice,exceptions,2
kv_slice,hold_slack_ns,0.005201
kv_slice,period_ns,0.941
kv_slice,power_mw,190.942
kv_slice,setup_slack_ns,0.006485
kv_slice,synth_cells,68880
kv_slice,timed_endpoints,19074
kv_slice,wire_length_um,703406
kv_slice-1.1,bench_append_bits_per_cycle,1024
kv_slice-1.1,bench_cycles,2222
kv_slice-1.1,bench_read_bits_per_cycle,1024
kv_slice-1.1,bench_read_latency_cycles,5
kv_slice-1.1,bench_stream_latency_cycles,3
kv_slice-1.1,cell_area_um2,7510.48
kv_slice-1.1,core_area_um2,24786.9
kv_slice-1.1,die_area_um2,25580
kv_slice-1.1,excepted_endpoints,0
kv_slice-1.1,exceptions,2
kv_slice-1.1,hold_slack_ns,0.005163
kv_slice-1.1,period_ns,0.941
kv_slice-1.1,power_mw,190.95
kv_slice-1.1,setup_slack_ns,0.003548
kv_slice-1.1,synth_cells,69224
kv_slice-1.1,timed_endpoints,19078
kv_slice-1.1,wire_length_um,703721
kv_slice-1.2,bench_append_bits_per_cycle,1024
kv_slice-1.2,bench_cycles,2222
kv_slice-1.2,bench_read_bits_per_cycle,1024
kv_slice-1.2,bench_read_latency_cycles,5
kv_slice-1.2,bench_stream_latency_cycles,3
kv_slice-1.2,cell_area_um2,7624.32
kv_slice-1.2,core_area_um2,24786.9
kv_slice-1.2,die_area_um2,25580
kv_slice-1.2,excepted_endpoints,0
kv_slice-1.2,exceptions,2
kv_slice-1.2,hold_slack_ns,0.005212
kv_slice-1.2,period_ns,0.941
kv_slice-1.2,power_mw,190.95
kv_slice-1.2,setup_slack_ns,0.006246
kv_slice-1.2,synth_cells,69224
kv_slice-1.2,timed_endpoints,19078
kv_slice-1.2,wire_length_um,704872
