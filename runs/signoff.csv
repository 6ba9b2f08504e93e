name,figure,value
mxu,bench_cycles,4274
mxu,bench_macs_per_cycle,61.335
mxu,bench_peak_macs_per_cycle,64
mxu,bench_store_latency_cycles,10
mxu,bench_workload_end_ns,4329
mxu,bench_workload_start_ns,40
mxu,cell_area_um2,2634.29
mxu,core_area_um2,46570.7
mxu,die_area_um2,46817.6
mxu,excepted_endpoints,380
mxu,exceptions,16
mxu,hold_slack_ns,0.010626
mxu,max_delays_ns,11
mxu,period_ns,1
mxu,power_mw,160.912
mxu,setup_slack_ns,-0.27088
mxu,sustained_mac_ratio,0.958359
mxu,synth_cells,16867
mxu,timed_endpoints,15377
mxu,wire_length_um,271033
mxu_quadrant,bench_cycles,4274
mxu_quadrant,bench_macs_per_cycle,61.335
mxu_quadrant,bench_peak_macs_per_cycle,64
mxu_quadrant,bench_store_latency_cycles,10
mxu_quadrant,bench_workload_end_ns,4329
mxu_quadrant,bench_workload_start_ns,40
mxu_quadrant,cell_area_um2,3132.27
mxu_quadrant,core_area_um2,6766.58
mxu_quadrant,die_area_um2,7151.49
mxu_quadrant,excepted_endpoints,0
mxu_quadrant,exceptions,4
mxu_quadrant,hold_slack_ns,0.006165
mxu_quadrant,period_ns,1
mxu_quadrant,power_mw,27.6888
mxu_quadrant,setup_slack_ns,0.009387
mxu_quadrant,synth_cells,22470
mxu_quadrant,timed_endpoints,10437
mxu_quadrant,wire_length_um,99216.4
mxu_stager,bench_cycles,4274
mxu_stager,bench_macs_per_cycle,61.335
mxu_stager,bench_peak_macs_per_cycle,64
mxu_stager,bench_store_latency_cycles,10
mxu_stager,bench_workload_end_ns,4329
mxu_stager,bench_workload_start_ns,40
mxu_stager,cell_area_um2,3811.9
mxu_stager,core_area_um2,9730.2
mxu_stager,die_area_um2,10084.3
mxu_stager,excepted_endpoints,0
mxu_stager,exceptions,4
mxu_stager,hold_slack_ns,0.004084
mxu_stager,period_ns,1
mxu_stager,power_mw,42.7329
mxu_stager,setup_slack_ns,-0.045151
mxu_stager,synth_cells,18446
mxu_stager,timed_endpoints,26429
mxu_stager,wire_length_um,319430
