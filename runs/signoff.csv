name,figure,value
uoc_bank,bench_lookup_latency,7
uoc_bank,bench_slots_per_line,8
uoc_bank,bench_snoop_ack_latency,7
uoc_bank,bench_uops_per_cycle,8
uoc_bank,cell_area_um2,2425.66
uoc_bank,core_area_um2,20211.4
uoc_bank,die_area_um2,20522.8
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,2
uoc_bank,hold_slack_ns,0.007434
uoc_bank,period_ns,1.25
uoc_bank,power_mw,15.253
uoc_bank,setup_slack_ns,0.054992
uoc_bank,synth_cells,13376
uoc_bank,timed_endpoints,15080
uoc_bank,wire_length_um,210505
uoc_top,bench_lookup_latency,7
uoc_top,bench_slots_per_line,8
uoc_top,bench_snoop_ack_latency,7
uoc_top,bench_uops_per_cycle,8
uoc_top,cell_area_um2,3160.19
uoc_top,core_area_um2,110061
uoc_top,die_area_um2,110795
uoc_top,excepted_endpoints,296
uoc_top,exceptions,8
uoc_top,hold_slack_ns,0.011945
uoc_top,max_delays_ns,11.25
uoc_top,period_ns,1.25
uoc_top,power_mw,73.0046
uoc_top,setup_slack_ns,0.019027
uoc_top,synth_cells,14571
uoc_top,timed_endpoints,16872
uoc_top,uops_per_slot,1
uoc_top,wire_length_um,574577
