name,figure,value
tcs_partition,bench_busy_end_ns,73644
tcs_partition,bench_busy_start_ns,51479
tcs_partition,bench_cycles,10090
tcs_partition,bench_frames_latency_9,920
tcs_partition,bench_frames_latency_total,920
tcs_partition,bench_idle_end_ns,51017
tcs_partition,bench_idle_start_ns,48829
tcs_partition,bench_latency_max_crossings,9
tcs_partition,bench_latency_min_crossings,9
tcs_partition,bench_throughput,64
tcs_partition,cell_area_um2,280933
tcs_partition,core_area_um2,740937
tcs_partition,die_area_um2,761883
tcs_partition,excepted_endpoints,986
tcs_partition,exceptions,10
tcs_partition,hold_slack_ns,0.110339
tcs_partition,max_delays_ns,50.799
tcs_partition,period_ns,7.299
tcs_partition,power_mw,16.3713
tcs_partition,setup_slack_ns,0.958259
tcs_partition,synth_cells,13788
tcs_partition,timed_endpoints,12241
tcs_partition,wire_length_um,865141
tcs_partition_160,bench_busy_end_ns,70147
tcs_partition_160,bench_busy_start_ns,51179
tcs_partition_160,bench_cycles,11224
tcs_partition_160,bench_frames_latency_9,920
tcs_partition_160,bench_frames_latency_total,920
tcs_partition_160,bench_idle_end_ns,50704
tcs_partition_160,bench_idle_start_ns,48829
tcs_partition_160,bench_latency_max_crossings,9
tcs_partition_160,bench_latency_min_crossings,9
tcs_partition_160,bench_throughput,64
tcs_partition_160,cell_area_um2,281306
tcs_partition_160,core_area_um2,740937
tcs_partition_160,die_area_um2,761883
tcs_partition_160,excepted_endpoints,986
tcs_partition_160,exceptions,10
tcs_partition_160,hold_slack_ns,0.102001
tcs_partition_160,max_delays_ns,47.75
tcs_partition_160,period_ns,6.25
tcs_partition_160,power_mw,19.2009
tcs_partition_160,setup_slack_ns,0.039531
tcs_partition_160,synth_cells,13857
tcs_partition_160,timed_endpoints,12241
tcs_partition_160,wire_length_um,854950
tcs_partition_compact,bench_busy_end_ns,70147
tcs_partition_compact,bench_busy_start_ns,51179
tcs_partition_compact,bench_cycles,11224
tcs_partition_compact,bench_frames_latency_9,920
tcs_partition_compact,bench_frames_latency_total,920
tcs_partition_compact,bench_idle_end_ns,50704
tcs_partition_compact,bench_idle_start_ns,48829
tcs_partition_compact,bench_latency_max_crossings,9
tcs_partition_compact,bench_latency_min_crossings,9
tcs_partition_compact,bench_throughput,64
tcs_partition_compact,cell_area_um2,280383
tcs_partition_compact,core_area_um2,646304
tcs_partition_compact,die_area_um2,665885
tcs_partition_compact,excepted_endpoints,986
tcs_partition_compact,exceptions,10
tcs_partition_compact,hold_slack_ns,0.052997
tcs_partition_compact,max_delays_ns,47.75
tcs_partition_compact,period_ns,6.25
tcs_partition_compact,power_mw,19.3593
tcs_partition_compact,setup_slack_ns,0.440137
tcs_partition_compact,synth_cells,13857
tcs_partition_compact,timed_endpoints,12241
tcs_partition_compact,wire_length_um,880891
tcs_top,bench_busy_end_ns,73644
tcs_top,bench_busy_start_ns,51479
tcs_top,bench_cycles,10090
tcs_top,bench_frames_latency_9,920
tcs_top,bench_frames_latency_total,920
tcs_top,bench_idle_end_ns,51017
tcs_top,bench_idle_start_ns,48829
tcs_top,bench_latency_max_crossings,9
tcs_top,bench_latency_min_crossings,9
tcs_top,bench_throughput,64
tcs_top,cell_area_um2,309778
tcs_top,core_area_um2,3.86652e+06
tcs_top,die_area_um2,3.89009e+06
tcs_top,excepted_endpoints,72
tcs_top,exceptions,12
tcs_top,hold_slack_ns,0.108137
tcs_top,max_delays_ns,47.299
tcs_top,period_ns,7.299
tcs_top,power_mw,77.6495
tcs_top,setup_slack_ns,1.33997
tcs_top,synth_cells,12536
tcs_top,timed_endpoints,14688
tcs_top,wire_length_um,1.89241e+06
tcs_top_160,bench_busy_end_ns,70147
tcs_top_160,bench_busy_start_ns,51179
tcs_top_160,bench_cycles,11224
tcs_top_160,bench_frames_latency_9,920
tcs_top_160,bench_frames_latency_total,920
tcs_top_160,bench_idle_end_ns,50704
tcs_top_160,bench_idle_start_ns,48829
tcs_top_160,bench_latency_max_crossings,9
tcs_top_160,bench_latency_min_crossings,9
tcs_top_160,bench_throughput,64
tcs_top_160,cell_area_um2,327274
tcs_top_160,core_area_um2,3.86652e+06
tcs_top_160,die_area_um2,3.89009e+06
tcs_top_160,excepted_endpoints,72
tcs_top_160,exceptions,12
tcs_top_160,hold_slack_ns,0.102889
tcs_top_160,max_delays_ns,50.75
tcs_top_160,period_ns,6.25
tcs_top_160,power_mw,91.9555
tcs_top_160,setup_slack_ns,0.513662
tcs_top_160,synth_cells,12491
tcs_top_160,timed_endpoints,14688
tcs_top_160,wire_length_um,2.0902e+06
tcs_top_compact,bench_busy_end_ns,70147
tcs_top_compact,bench_busy_start_ns,51179
tcs_top_compact,bench_cycles,11224
tcs_top_compact,bench_frames_latency_9,920
tcs_top_compact,bench_frames_latency_total,920
tcs_top_compact,bench_idle_end_ns,50704
tcs_top_compact,bench_idle_start_ns,48829
tcs_top_compact,bench_latency_max_crossings,9
tcs_top_compact,bench_latency_min_crossings,9
tcs_top_compact,bench_throughput,64
tcs_top_compact,cell_area_um2,325008
tcs_top_compact,core_area_um2,3.43286e+06
tcs_top_compact,die_area_um2,3.45508e+06
tcs_top_compact,excepted_endpoints,72
tcs_top_compact,exceptions,12
tcs_top_compact,hold_slack_ns,0.106202
tcs_top_compact,max_delays_ns,50.75
tcs_top_compact,period_ns,6.25
tcs_top_compact,power_mw,92.3035
tcs_top_compact,setup_slack_ns,0.812425
tcs_top_compact,synth_cells,13065
tcs_top_compact,timed_endpoints,14688
tcs_top_compact,wire_length_um,1.97171e+06
tcs_top_wrap,bench_busy_end_ns,73644
tcs_top_wrap,bench_busy_start_ns,51479
tcs_top_wrap,bench_cycles,10090
tcs_top_wrap,bench_frames_latency_9,920
tcs_top_wrap,bench_frames_latency_total,920
tcs_top_wrap,bench_idle_end_ns,51017
tcs_top_wrap,bench_idle_start_ns,48829
tcs_top_wrap,bench_latency_max_crossings,9
tcs_top_wrap,bench_latency_min_crossings,9
tcs_top_wrap,bench_throughput,64
tcs_top_wrap,cell_area_um2,309778
tcs_top_wrap,core_area_um2,3.86652e+06
tcs_top_wrap,die_area_um2,3.89009e+06
tcs_top_wrap,excepted_endpoints,72
tcs_top_wrap,exceptions,12
tcs_top_wrap,hold_slack_ns,0.108942
tcs_top_wrap,max_delays_ns,47.299
tcs_top_wrap,period_ns,7.299
tcs_top_wrap,power_mw,77.6514
tcs_top_wrap,setup_slack_ns,1.33997
tcs_top_wrap,synth_cells,12510
tcs_top_wrap,timed_endpoints,14688
tcs_top_wrap,wire_length_um,1.89402e+06
