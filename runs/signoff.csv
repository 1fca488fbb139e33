name,figure,value
sfu_tile,bench_ipa_pixels_per_cycle,32
sfu_tile,bench_latency_cycles,14
sfu_tile,bench_sfu_lanes_per_cycle,8
sfu_tile,bench_stream_end_ns,37799
sfu_tile,bench_stream_start_ns,35130
sfu_tile,cell_area_um2,2859.23
sfu_tile,core_area_um2,4884.88
sfu_tile,die_area_um2,5205.06
sfu_tile,excepted_endpoints,0
sfu_tile,exceptions,1
sfu_tile,hold_slack_ns,0.009512
sfu_tile,period_ns,0.938
sfu_tile,power_mw,7.17732
sfu_tile,setup_slack_ns,0.028691
sfu_tile,synth_cells,16262
sfu_tile,timed_endpoints,12662
sfu_tile,wire_length_um,80415.3
sfu_top,bench_ipa_pixels_per_cycle,32
sfu_top,bench_latency_cycles,14
sfu_top,bench_sfu_lanes_per_cycle,8
sfu_top,bench_stream_end_ns,37799
sfu_top,bench_stream_start_ns,35130
sfu_top,cell_area_um2,6084.73
sfu_top,core_area_um2,43484.1
sfu_top,die_area_um2,92160
sfu_top,excepted_endpoints,4921
sfu_top,exceptions,18
sfu_top,hold_slack_ns,0.006998
sfu_top,max_delays_ns,15.938
sfu_top,period_ns,0.938
sfu_top,power_mw,129.155
sfu_top,setup_slack_ns,0.028472
sfu_top,synth_cells,22572
sfu_top,timed_endpoints,42138
sfu_top,wire_length_um,579745
