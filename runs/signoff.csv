name,figure,value
hiz_slice,bench_block_query_rate,1
hiz_slice,bench_block_query_rate_with_updates,0.98
hiz_slice,bench_box_rate,1
hiz_slice,bench_cycles,14305
hiz_slice,bench_fallback_share,0.498
hiz_slice,bench_update_interval,16
hiz_slice,cell_area_um2,2558.13
hiz_slice,core_area_um2,27618.6
hiz_slice,die_area_um2,28343.5
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,2
hiz_slice,hold_slack_ns,0.017335
hiz_slice,period_ns,1.0416
hiz_slice,power_mw,79.9396
hiz_slice,setup_slack_ns,0.137815
hiz_slice,synth_cells,18167
hiz_slice,timed_endpoints,9852
hiz_slice,wire_length_um,250617
hiz_slice_eco,bench_block_query_rate,1
hiz_slice_eco,bench_block_query_rate_with_updates,0.98
hiz_slice_eco,bench_box_rate,1
hiz_slice_eco,bench_cycles,14305
hiz_slice_eco,bench_fallback_share,0.498
hiz_slice_eco,bench_update_interval,16
hiz_slice_eco,cell_area_um2,2558.13
hiz_slice_eco,core_area_um2,27618.6
hiz_slice_eco,die_area_um2,28343.5
hiz_slice_eco,eco_changed_share,0
hiz_slice_eco,excepted_endpoints,0
hiz_slice_eco,exceptions,2
hiz_slice_eco,hold_slack_ns,0.017222
hiz_slice_eco,period_ns,1
hiz_slice_eco,power_mw,81.1043
hiz_slice_eco,setup_slack_ns,0.097515
hiz_slice_eco,synth_cells,18167
hiz_slice_eco,timed_endpoints,9852
hiz_slice_eco,wire_length_um,250617
hiz_top,bench_block_query_rate,1
hiz_top,bench_block_query_rate_with_updates,0.98
hiz_top,bench_box_rate,1
hiz_top,bench_cycles,14305
hiz_top,bench_fallback_share,0.498
hiz_top,bench_update_interval,16
hiz_top,cell_area_um2,4398.17
hiz_top,core_area_um2,150921
hiz_top,die_area_um2,152925
hiz_top,die_aspect_ratio,3.35272
hiz_top,excepted_endpoints,48
hiz_top,exceptions,7
hiz_top,hold_slack_ns,0.010068
hiz_top,max_delays_ns,13.1248
hiz_top,period_ns,1.0416
hiz_top,power_mw,353.819
hiz_top,setup_slack_ns,0.002154
hiz_top,synth_cells,28799
hiz_top,timed_endpoints,15764
hiz_top,wire_length_um,314770
hiz_top_eco,bench_block_query_rate,1
hiz_top_eco,bench_block_query_rate_with_updates,0.98
hiz_top_eco,bench_box_rate,1
hiz_top_eco,bench_cycles,14305
hiz_top_eco,bench_fallback_share,0.498
hiz_top_eco,bench_update_interval,16
hiz_top_eco,cell_area_um2,4420.85
hiz_top_eco,core_area_um2,150921
hiz_top_eco,die_area_um2,152925
hiz_top_eco,die_aspect_ratio,3.35272
hiz_top_eco,eco_changed_share,0.0230254
hiz_top_eco,excepted_endpoints,48
hiz_top_eco,exceptions,7
hiz_top_eco,hold_slack_ns,0.01014
hiz_top_eco,max_delays_ns,13
hiz_top_eco,period_ns,1
hiz_top_eco,power_mw,359.571
hiz_top_eco,setup_slack_ns,0.000595
hiz_top_eco,synth_cells,28799
hiz_top_eco,timed_endpoints,15764
hiz_top_eco,wire_length_um,315447
