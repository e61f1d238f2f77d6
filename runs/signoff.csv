name,figure,value
window_buffer,bench_tap_latency_cycles,5
window_buffer,bench_tile_cycles,128
window_buffer,bench_tile_end_ns,3732
window_buffer,bench_tile_start_ns,2765
window_buffer,bench_writeback_latency_cycles,4
window_buffer,cell_area_um2,8715.43
window_buffer,core_area_um2,45349.6
window_buffer,die_area_um2,47215.9
window_buffer,excepted_endpoints,320
window_buffer,exceptions,14
window_buffer,hold_slack_ns,0.000179
window_buffer,max_delays_ns,0.943
window_buffer,period_ns,0.943
window_buffer,power_mw,85.133
window_buffer,setup_slack_ns,0.002159
window_buffer,synth_cells,47339
window_buffer,timed_endpoints,44786
window_buffer,wire_length_um,627346
