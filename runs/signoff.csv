name,figure,value
icache,bench_fetch_queue_depth,5
icache,bench_hit_latency_cycles,6
icache,bench_shared_groups_per_kcycle,2000
icache,bench_snoop_stale_cycles,3
icache,bench_solo_groups_per_kcycle,833
icache,cell_area_um2,2.34757e+06
icache,core_area_um2,4.89633e+06
icache,die_area_um2,5.1235e+06
icache,excepted_endpoints,38616
icache,exceptions,17
icache,hold_slack_ns,0.134682
icache,max_delays_ns,82
icache,period_ns,8
icache,power_mw,170.725
icache,setup_slack_ns,0.193231
icache,shared_throughput_ratio,1
icache,solo_throughput_ratio,0.9996
icache,synth_cells,99821
icache,timed_endpoints,137180
icache,wire_length_um,9.2016e+06
