name,figure,value
iotlb_slice,bench_hit_latency_cycles,7
iotlb_slice,bench_hit_rate_per_100,99
iotlb_slice,bench_hit_rate_uniform_per_100,62
iotlb_slice,cell_area_um2,4008.07
iotlb_slice,core_area_um2,19769.1
iotlb_slice,die_area_um2,20404.1
iotlb_slice,excepted_endpoints,0
iotlb_slice,exceptions,1
iotlb_slice,hold_slack_ns,0.007126
iotlb_slice,period_ns,0.888
iotlb_slice,power_mw,53.2184
iotlb_slice,setup_slack_ns,0.016822
iotlb_slice,synth_cells,22935
iotlb_slice,timed_endpoints,23416
iotlb_slice,wire_length_um,315579
iotlb_top,bench_hit_latency_cycles,7
iotlb_top,bench_hit_rate_per_100,99
iotlb_top,bench_hit_rate_uniform_per_100,62
iotlb_top,cell_area_um2,9511.53
iotlb_top,core_area_um2,166170
iotlb_top,die_area_um2,168001
iotlb_top,excepted_endpoints,16
iotlb_top,exceptions,3
iotlb_top,hold_slack_ns,0.007854
iotlb_top,max_delays_ns,0.888
iotlb_top,period_ns,0.888
iotlb_top,setup_slack_ns,0.027747
iotlb_top,synth_cells,35591
iotlb_top,timed_endpoints,60818
iotlb_top,wire_length_um,1.02007e+06
