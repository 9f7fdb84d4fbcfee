name,figure,value
dss_tile,bench_crossing_cycles,2
dss_tile,bench_fill_blocks_per_cycle,0.5
dss_tile,bench_latency_cycles,8
dss_tile,bench_line_reads,1
dss_tile,bench_samples_per_cycle,8
dss_tile,bench_workload_end_ns,1194.78
dss_tile,bench_workload_start_ns,535.624
dss_tile,cell_area_um2,1990.83
dss_tile,core_area_um2,3247.26
dss_tile,die_area_um2,3499.2
dss_tile,excepted_endpoints,0
dss_tile,exceptions,4
dss_tile,hold_slack_ns,0.008862
dss_tile,period_ns,0.943
dss_tile,power_mw,1.62103
dss_tile,setup_slack_ns,0.077314
dss_tile,synth_cells,9294
dss_tile,timed_endpoints,9838
dss_tile,wire_length_um,70990.4
dss_top,bench_crossing_cycles,2
dss_top,bench_fill_blocks_per_cycle,0.5
dss_top,bench_latency_cycles,8
dss_top,bench_line_reads,1
dss_top,bench_samples_per_cycle,8
dss_top,bench_workload_end_ns,1212.7
dss_top,bench_workload_start_ns,553.541
dss_top,cell_area_um2,6459.03
dss_top,core_area_um2,67045.9
dss_top,die_area_um2,67045.9
dss_top,die_aspect,1.59984
dss_top,excepted_endpoints,396
dss_top,exceptions,11
dss_top,hold_slack_ns,0.004189
dss_top,max_delays_ns,0.943
dss_top,period_ns,0.943
dss_top,power_mw,114.722
dss_top,samples_per_cycle_per_read,8
dss_top,setup_slack_ns,0.050105
dss_top,synth_cells,25497
dss_top,timed_endpoints,52709
dss_top,wire_length_um,1.28642e+06
