name,figure,value
window_buffer,bench_tap_latency_cycles,5
window_buffer,bench_tile_cycles,128
window_buffer,bench_tile_end_ns,3732
window_buffer,bench_tile_start_ns,2765
window_buffer,bench_writeback_latency_cycles,4
window_buffer,cell_area_um2,8704.46
window_buffer,core_area_um2,45349.6
window_buffer,die_area_um2,47215.9
window_buffer,excepted_endpoints,324
window_buffer,exceptions,14
window_buffer,hold_slack_ns,0.005873
window_buffer,max_delays_ns,0.943
window_buffer,period_ns,0.943
window_buffer,power_mw,85.4837
window_buffer,setup_slack_ns,0.011139
window_buffer,synth_cells,48717
window_buffer,timed_endpoints,45240
window_buffer,wire_length_um,633762
window_buffer_1150,bench_tap_latency_cycles,5
window_buffer_1150,bench_tile_cycles,128
window_buffer_1150,bench_tile_end_ns,3547
window_buffer_1150,bench_tile_start_ns,2656
window_buffer_1150,bench_writeback_latency_cycles,4
window_buffer_1150,cell_area_um2,8844.1
window_buffer_1150,core_area_um2,45349.6
window_buffer_1150,die_area_um2,47215.9
window_buffer_1150,excepted_endpoints,324
window_buffer_1150,exceptions,14
window_buffer_1150,hold_slack_ns,0.006297
window_buffer_1150,max_delays_ns,0.87
window_buffer_1150,period_ns,0.87
window_buffer_1150,power_mw,92.5481
window_buffer_1150,setup_slack_ns,0.006443
window_buffer_1150,synth_cells,48717
window_buffer_1150,timed_endpoints,45240
window_buffer_1150,wire_length_um,635063
