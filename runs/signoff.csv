name,figure,value
iotlb_slice,bench_hit_latency_cycles,7
iotlb_slice,bench_hit_rate_per_100,99
iotlb_slice,bench_hit_rate_uniform_per_100,62
iotlb_slice,bench_replay_flits_per_100,100
iotlb_slice,bench_replay_flits_per_100_followed,100
iotlb_slice,bench_replay_flits_per_100_full_macro,74
iotlb_slice,cell_area_um2,4108.67
iotlb_slice,core_area_um2,19769.1
iotlb_slice,die_area_um2,20404.1
iotlb_slice,excepted_endpoints,0
iotlb_slice,exceptions,1
iotlb_slice,hold_slack_ns,0.008901
iotlb_slice,period_ns,0.888
iotlb_slice,power_mw,53.3918
iotlb_slice,setup_slack_ns,0.008877
iotlb_slice,synth_cells,23354
iotlb_slice,timed_endpoints,23660
iotlb_slice,wire_length_um,318498
iotlb_slice_eco,bench_hit_latency_cycles,7
iotlb_slice_eco,bench_hit_rate_link_disabled_per_100,50
iotlb_slice_eco,bench_hit_rate_per_100,99
iotlb_slice_eco,bench_hit_rate_uniform_per_100,62
iotlb_slice_eco,bench_replay_flits_per_100,100
iotlb_slice_eco,bench_replay_flits_per_100_followed,100
iotlb_slice_eco,bench_replay_flits_per_100_full_macro,74
iotlb_slice_eco,cell_area_um2,4113.82
iotlb_slice_eco,core_area_um2,19769.1
iotlb_slice_eco,die_area_um2,20404.1
iotlb_slice_eco,excepted_endpoints,0
iotlb_slice_eco,exceptions,1
iotlb_slice_eco,hold_slack_ns,0.008918
iotlb_slice_eco,period_ns,0.888
iotlb_slice_eco,power_mw,52.4666
iotlb_slice_eco,setup_slack_ns,0.009002
iotlb_slice_eco,synth_cells,23354
iotlb_slice_eco,timed_endpoints,23664
iotlb_slice_eco,wire_length_um,319417
iotlb_top,bench_hit_latency_cycles,7
iotlb_top,bench_hit_rate_per_100,99
iotlb_top,bench_hit_rate_uniform_per_100,62
iotlb_top,bench_replay_flits_per_100,100
iotlb_top,bench_replay_flits_per_100_followed,100
iotlb_top,bench_replay_flits_per_100_full_macro,74
iotlb_top,cell_area_um2,8656.16
iotlb_top,core_area_um2,166170
iotlb_top,die_area_um2,168001
iotlb_top,excepted_endpoints,16
iotlb_top,exceptions,3
iotlb_top,hold_slack_ns,0.00431
iotlb_top,max_delays_ns,0.888
iotlb_top,period_ns,0.888
iotlb_top,power_mw,257.289
iotlb_top,setup_slack_ns,0.016821
iotlb_top,synth_cells,35711
iotlb_top,timed_endpoints,60886
iotlb_top,wire_length_um,1.00831e+06
iotlb_top_eco,bench_hit_latency_cycles,7
iotlb_top_eco,bench_hit_rate_link_disabled_per_100,50
iotlb_top_eco,bench_hit_rate_per_100,99
iotlb_top_eco,bench_hit_rate_uniform_per_100,62
iotlb_top_eco,bench_replay_flits_per_100,100
iotlb_top_eco,bench_replay_flits_per_100_followed,100
iotlb_top_eco,bench_replay_flits_per_100_full_macro,74
iotlb_top_eco,cell_area_um2,8741.44
iotlb_top_eco,core_area_um2,166170
iotlb_top_eco,die_area_um2,168001
iotlb_top_eco,excepted_endpoints,24
iotlb_top_eco,exceptions,3
iotlb_top_eco,hold_slack_ns,0.007667
iotlb_top_eco,max_delays_ns,0.888
iotlb_top_eco,period_ns,0.888
iotlb_top_eco,power_mw,251.241
iotlb_top_eco,setup_slack_ns,0.017915
iotlb_top_eco,synth_cells,36476
iotlb_top_eco,timed_endpoints,60994
iotlb_top_eco,wire_length_um,1.01667e+06
