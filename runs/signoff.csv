name,figure,value
anomaly_detector,bench_cycles,60823
anomaly_detector,bench_descriptor_latency_max_cycles,10
anomaly_detector,bench_descriptor_latency_min_cycles,10
anomaly_detector,bench_descriptors_per_cycle,1
anomaly_detector,bench_workload_end_ns,59848
anomaly_detector,bench_workload_start_ns,9333
anomaly_detector,cell_area_um2,3340.47
anomaly_detector,core_area_um2,89914.9
anomaly_detector,descriptor_latency_spread_cycles,0
anomaly_detector,die_area_um2,92598.3
anomaly_detector,excepted_endpoints,324
anomaly_detector,exceptions,8
anomaly_detector,hold_slack_ns,0.010037
anomaly_detector,max_delays_ns,1
anomaly_detector,period_ns,1
anomaly_detector,power_mw,294.585
anomaly_detector,setup_slack_ns,0.038052
anomaly_detector,synth_cells,15799
anomaly_detector,timed_endpoints,19804
anomaly_detector,wire_length_um,271061
anomaly_slice,bench_cycles,60823
anomaly_slice,bench_descriptor_latency_max_cycles,10
anomaly_slice,bench_descriptor_latency_min_cycles,10
anomaly_slice,bench_descriptors_per_cycle,1
anomaly_slice,bench_workload_end_ns,59848
anomaly_slice,bench_workload_start_ns,9333
anomaly_slice,cell_area_um2,4669.48
anomaly_slice,core_area_um2,16128.9
anomaly_slice,die_area_um2,16198.6
anomaly_slice,excepted_endpoints,0
anomaly_slice,exceptions,2
anomaly_slice,hold_slack_ns,0.010048
anomaly_slice,period_ns,1
anomaly_slice,power_mw,64.051
anomaly_slice,setup_slack_ns,0.03361
anomaly_slice,synth_cells,31263
anomaly_slice,timed_endpoints,19606
anomaly_slice,wire_length_um,230356
