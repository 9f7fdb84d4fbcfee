name,figure,value
dss_tile,bench_crossing_cycles,2
dss_tile,bench_fill_blocks_per_cycle,0.5
dss_tile,bench_latency_cycles,8
dss_tile,bench_line_reads,1
dss_tile,bench_samples_per_cycle,8
dss_tile,bench_workload_end_ns,1194.78
dss_tile,bench_workload_start_ns,535.624
dss_tile,cell_area_um2,1962.61
dss_tile,core_area_um2,3247.26
dss_tile,die_area_um2,3499.2
dss_tile,excepted_endpoints,0
dss_tile,exceptions,4
dss_tile,hold_slack_ns,0.008416
dss_tile,period_ns,0.943
dss_tile,power_mw,2.41135
dss_tile,setup_slack_ns,0.041394
dss_tile,synth_cells,9294
dss_tile,timed_endpoints,9838
dss_tile,wire_length_um,70694.2
