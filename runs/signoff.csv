name,figure,value
rast_tile,bench_frame_cycles,28800
rast_tile,bench_frame_end_ns,46191
rast_tile,bench_frame_start_ns,20535
rast_tile,bench_frame_total_cycles,28845
rast_tile,bench_load_cycles_ascending,7540
rast_tile,bench_load_cycles_descending,6892
rast_tile,bench_load_start_cycles_ascending,9452
rast_tile,bench_load_start_cycles_descending,9469
rast_tile,cell_area_um2,9953.05
rast_tile,core_area_um2,15078.9
rast_tile,die_area_um2,15614
rast_tile,excepted_endpoints,8
rast_tile,exceptions,5
rast_tile,hold_slack_ns,0.005371
rast_tile,period_ns,0.8889
rast_tile,power_mw,18.614
rast_tile,setup_slack_ns,0.002754
rast_tile,synth_cells,59236
rast_tile,timed_endpoints,34640
rast_tile,wire_length_um,333277
rast_top,bench_frame_cycles,28800
rast_top,bench_frame_end_ns,46191
rast_top,bench_frame_start_ns,20535
rast_top,bench_frame_total_cycles,28845
rast_top,bench_load_cycles_ascending,7540
rast_top,bench_load_cycles_descending,6892
rast_top,bench_load_start_cycles_ascending,9452
rast_top,bench_load_start_cycles_descending,9469
rast_top,cell_area_um2,7685.95
rast_top,core_area_um2,164118
rast_top,die_area_um2,167725
rast_top,excepted_endpoints,1498
rast_top,exceptions,20
rast_top,hold_slack_ns,0.002021
rast_top,max_delays_ns,0.8889
rast_top,period_ns,0.8889
rast_top,power_mw,226.288
rast_top,setup_slack_ns,0.007365
rast_top,synth_cells,40403
rast_top,timed_endpoints,40422
rast_top,wire_length_um,611612
