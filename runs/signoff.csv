name,figure,value
icache,bench_fetch_queue_depth,5
icache,bench_hit_latency_cycles,6
icache,bench_shared_groups_per_kcycle,2000
icache,bench_snoop_stale_cycles,2
icache,bench_solo_groups_per_kcycle,833
icache,cell_area_um2,2.32719e+06
icache,core_area_um2,4.89633e+06
icache,die_area_um2,5.1235e+06
icache,excepted_endpoints,37946
icache,exceptions,16
icache,hold_slack_ns,0.131355
icache,max_delays_ns,28
icache,period_ns,8
icache,power_mw,173.162
icache,setup_slack_ns,0.140682
icache,shared_throughput_ratio,1
icache,solo_throughput_ratio,0.9996
icache,synth_cells,100487
icache,timed_endpoints,115172
icache,wire_length_um,9.79622e+06
icache_eco,bench_fetch_queue_depth,5
icache_eco,bench_hit_latency_cycles,6
icache_eco,bench_shared_groups_per_kcycle,2000
icache_eco,bench_snoop_stale_cycles,2
icache_eco,bench_solo_groups_per_kcycle,833
icache_eco,cell_area_um2,2.3272e+06
icache_eco,core_area_um2,4.89633e+06
icache_eco,die_area_um2,5.1235e+06
icache_eco,excepted_endpoints,38729
icache_eco,exceptions,16
icache_eco,hold_slack_ns,0.131355
icache_eco,max_delays_ns,78
icache_eco,period_ns,8
icache_eco,power_mw,173.118
icache_eco,setup_slack_ns,0.123081
icache_eco,shared_throughput_ratio,1
icache_eco,solo_throughput_ratio,0.9996
icache_eco,synth_cells,100652
icache_eco,timed_endpoints,135456
icache_eco,wire_length_um,9.79619e+06
