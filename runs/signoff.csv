name,figure,value
csu_cluster,bench_cycles_per_swap,8
csu_cluster,bench_refill_latency_cycles,14
csu_cluster,cell_area_um2,4728.88
csu_cluster,core_area_um2,154754
csu_cluster,die_area_um2,155057
csu_cluster,excepted_endpoints,262
csu_cluster,exceptions,12
csu_cluster,hold_slack_ns,0.006012
csu_cluster,max_delays_ns,1.111
csu_cluster,period_ns,1.111
csu_cluster,power_mw,243.404
csu_cluster,setup_slack_ns,-0.006982
csu_cluster,synth_cells,18496
csu_cluster,timed_endpoints,39234
csu_cluster,wire_length_um,764640
csu_partition,bench_cycles_per_swap,8
csu_partition,bench_refill_latency_cycles,14
csu_partition,cell_area_um2,5293.09
csu_partition,core_area_um2,13996.7
csu_partition,die_area_um2,14066.9
csu_partition,excepted_endpoints,4
csu_partition,exceptions,3
csu_partition,hold_slack_ns,0.005368
csu_partition,period_ns,1.111
csu_partition,power_mw,29.6407
csu_partition,setup_slack_ns,0.016691
csu_partition,synth_cells,30518
csu_partition,timed_endpoints,22880
csu_partition,wire_length_um,345063
