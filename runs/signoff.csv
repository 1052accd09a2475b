name,figure,value
csu_partition,bench_cycles_per_swap,8
csu_partition,bench_refill_latency_cycles,14
csu_partition,cell_area_um2,5290.67
csu_partition,core_area_um2,13996.7
csu_partition,die_area_um2,14066.9
csu_partition,excepted_endpoints,4
csu_partition,exceptions,3
csu_partition,hold_slack_ns,0.006406
csu_partition,period_ns,1.111
csu_partition,power_mw,29.5062
csu_partition,setup_slack_ns,0.022695
csu_partition,synth_cells,30506
csu_partition,timed_endpoints,22868
csu_partition,wire_length_um,346177
