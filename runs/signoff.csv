name,figure,value
synonym_resolver,bench_mbist_cycles,2591
synonym_resolver,bench_mixed_fill_latency_cycles,25
synonym_resolver,bench_mixed_lookups_per_cycle,1.712
synonym_resolver,bench_mixed_miss_share,0.064
synonym_resolver,bench_mixed_victim_share,0.193
synonym_resolver,bench_request_latency_cycles,4
synonym_resolver,bench_request_lookups_per_cycle,1
synonym_resolver,bench_snoop_latency_cycles,4
synonym_resolver,cell_area_um2,11753.1
synonym_resolver,core_area_um2,44990.4
synonym_resolver,die_area_um2,45930.7
synonym_resolver,excepted_endpoints,212
synonym_resolver,exceptions,10
synonym_resolver,hold_slack_ns,0.002766
synonym_resolver,max_delays_ns,1.176
synonym_resolver,period_ns,1.176
synonym_resolver,power_mw,93.682
synonym_resolver,setup_slack_ns,0.002564
synonym_resolver,synth_cells,69971
synonym_resolver,timed_endpoints,77525
synonym_resolver,wire_length_um,745622
