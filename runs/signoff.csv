name,figure,value
tcs_partition,bench_busy_end_ns,73775
tcs_partition,bench_busy_start_ns,51629
tcs_partition,bench_cycles,10108
tcs_partition,bench_idle_end_ns,51068
tcs_partition,bench_idle_start_ns,48879
tcs_partition,bench_latency_max_crossings,9
tcs_partition,bench_latency_min_crossings,9
tcs_partition,bench_throughput,64
tcs_partition,cell_area_um2,277385
tcs_partition,core_area_um2,770594
tcs_partition,die_area_um2,791953
tcs_partition,excepted_endpoints,976
tcs_partition,exceptions,10
tcs_partition,hold_slack_ns,0.027314
tcs_partition,max_delays_ns,50.799
tcs_partition,period_ns,7.299
tcs_partition,power_mw,5.71123
tcs_partition,setup_slack_ns,0.806748
tcs_partition,synth_cells,15869
tcs_partition,timed_endpoints,12208
tcs_partition,wire_length_um,945063
