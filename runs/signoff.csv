name,figure,value
synonym_resolver,bench_mbist_cycles,3352
synonym_resolver,bench_mixed_fill_latency_cycles,25
synonym_resolver,bench_mixed_lookups_per_cycle,1.712
synonym_resolver,bench_mixed_miss_share,0.064
synonym_resolver,bench_mixed_victim_share,0.193
synonym_resolver,bench_request_latency_cycles,4
synonym_resolver,bench_request_lookups_per_cycle,0.9981
synonym_resolver,bench_snoop_latency_cycles,4
synonym_resolver,cell_area_um2,12093.8
synonym_resolver,core_area_um2,45065.2
synonym_resolver,die_area_um2,46006.3
synonym_resolver,excepted_endpoints,204
synonym_resolver,exceptions,10
synonym_resolver,hold_slack_ns,0.001859
synonym_resolver,max_delays_ns,1.176
synonym_resolver,period_ns,1.176
synonym_resolver,power_mw,94.0331
synonym_resolver,setup_slack_ns,0.006192
synonym_resolver,synth_cells,70405
synonym_resolver,timed_endpoints,77775
synonym_resolver,wire_length_um,765405
