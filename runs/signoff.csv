name,figure,value
sfu_tile,bench_ipa_pixels_per_cycle,32
sfu_tile,bench_latency_cycles,14
sfu_tile,bench_sfu_lanes_per_cycle,8
sfu_tile,bench_stream_end_ns,37799
sfu_tile,bench_stream_start_ns,35130
sfu_tile,cell_area_um2,2825.84
sfu_tile,core_area_um2,4884.88
sfu_tile,die_area_um2,5205.06
sfu_tile,excepted_endpoints,0
sfu_tile,exceptions,1
sfu_tile,hold_slack_ns,0.008941
sfu_tile,period_ns,0.938
sfu_tile,power_mw,0.747592
sfu_tile,setup_slack_ns,0.115038
sfu_tile,synth_cells,15974
sfu_tile,timed_endpoints,12090
sfu_tile,wire_length_um,79985
