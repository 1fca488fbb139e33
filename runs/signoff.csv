name,figure,value
sfu_tile,bench_ipa_pixels_per_cycle,32
sfu_tile,bench_latency_cycles,14
sfu_tile,bench_sfu_lanes_per_cycle,8
sfu_tile,bench_stream_end_ns,37799
sfu_tile,bench_stream_start_ns,35130
sfu_tile,cell_area_um2,2900.28
sfu_tile,core_area_um2,4884.88
sfu_tile,die_area_um2,5205.06
sfu_tile,excepted_endpoints,0
sfu_tile,exceptions,1
sfu_tile,hold_slack_ns,0.008729
sfu_tile,period_ns,0.938
sfu_tile,power_mw,5.53349
sfu_tile,setup_slack_ns,0.035562
sfu_tile,synth_cells,16575
sfu_tile,timed_endpoints,13094
sfu_tile,wire_length_um,84094
sfu_tile_1200,bench_ipa_pixels_per_cycle,32
sfu_tile_1200,bench_latency_cycles,14
sfu_tile_1200,bench_sfu_lanes_per_cycle,8
sfu_tile_1200,bench_stream_end_ns,37207
sfu_tile_1200,bench_stream_start_ns,34835
sfu_tile_1200,cell_area_um2,2920.64
sfu_tile_1200,core_area_um2,4884.88
sfu_tile_1200,die_area_um2,5205.06
sfu_tile_1200,excepted_endpoints,0
sfu_tile_1200,exceptions,1
sfu_tile_1200,hold_slack_ns,0.007641
sfu_tile_1200,period_ns,0.833
sfu_tile_1200,power_mw,6.29896
sfu_tile_1200,setup_slack_ns,0.038283
sfu_tile_1200,synth_cells,17292
sfu_tile_1200,timed_endpoints,13094
sfu_tile_1200,wire_length_um,83554.6
sfu_top,bench_ipa_pixels_per_cycle,32
sfu_top,bench_latency_cycles,14
sfu_top,bench_sfu_lanes_per_cycle,8
sfu_top,bench_stream_end_ns,37799
sfu_top,bench_stream_start_ns,35130
sfu_top,cell_area_um2,5381.03
sfu_top,core_area_um2,43484.1
sfu_top,die_area_um2,92160
sfu_top,excepted_endpoints,4945
sfu_top,exceptions,18
sfu_top,hold_slack_ns,0.010133
sfu_top,max_delays_ns,15.938
sfu_top,period_ns,0.938
sfu_top,power_mw,111.524
sfu_top,setup_slack_ns,0.034927
sfu_top,synth_cells,22587
sfu_top,timed_endpoints,42202
sfu_top,wire_length_um,539102
sfu_top_1200,bench_ipa_pixels_per_cycle,32
sfu_top_1200,bench_latency_cycles,14
sfu_top_1200,bench_sfu_lanes_per_cycle,8
sfu_top_1200,bench_stream_end_ns,37238
sfu_top_1200,bench_stream_start_ns,34835
sfu_top_1200,cell_area_um2,5308.84
sfu_top_1200,core_area_um2,43484.1
sfu_top_1200,die_area_um2,92160
sfu_top_1200,excepted_endpoints,5769
sfu_top_1200,exceptions,18
sfu_top_1200,hold_slack_ns,0.008446
sfu_top_1200,max_delays_ns,15.833
sfu_top_1200,period_ns,0.833
sfu_top_1200,power_mw,121.512
sfu_top_1200,setup_slack_ns,0.033343
sfu_top_1200,synth_cells,22225
sfu_top_1200,timed_endpoints,42406
sfu_top_1200,wire_length_um,539242
sfu_top_eco,bench_ipa_pixels_per_cycle,32
sfu_top_eco,bench_latency_cycles,14
sfu_top_eco,bench_sfu_lanes_per_cycle,8
sfu_top_eco,bench_stream_end_ns,37834
sfu_top_eco,bench_stream_start_ns,35130
sfu_top_eco,cell_area_um2,5383.93
sfu_top_eco,core_area_um2,43484.1
sfu_top_eco,die_area_um2,92160
sfu_top_eco,excepted_endpoints,5667
sfu_top_eco,exceptions,18
sfu_top_eco,hold_slack_ns,0.010136
sfu_top_eco,max_delays_ns,15.938
sfu_top_eco,period_ns,0.938
sfu_top_eco,power_mw,111.488
sfu_top_eco,setup_slack_ns,0.033024
sfu_top_eco,synth_cells,22331
sfu_top_eco,timed_endpoints,42202
sfu_top_eco,wire_length_um,539363
