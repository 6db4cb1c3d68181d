name,figure,value
uoc_bank,bench_fill_after_sweep_misses,0
uoc_bank,bench_fill_gap_misses,0
uoc_bank,bench_fill_line_misses,0
uoc_bank,bench_fill_rows_misses,0
uoc_bank,bench_lookup_latency,7
uoc_bank,bench_slots_per_line,8
uoc_bank,bench_snoop_ack_latency,7
uoc_bank,bench_uops_per_cycle,8
uoc_bank,cell_area_um2,2418.69
uoc_bank,core_area_um2,20211.4
uoc_bank,die_area_um2,20522.8
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,2
uoc_bank,hold_slack_ns,0.009658
uoc_bank,period_ns,1.25
uoc_bank,power_mw,15.6746
uoc_bank,setup_slack_ns,0.040116
uoc_bank,synth_cells,13474
uoc_bank,timed_endpoints,15094
uoc_bank,wire_length_um,210021
uoc_bank_938,bench_fill_after_sweep_misses,0
uoc_bank_938,bench_fill_gap_misses,0
uoc_bank_938,bench_fill_line_misses,0
uoc_bank_938,bench_fill_rows_misses,0
uoc_bank_938,bench_lookup_latency,7
uoc_bank_938,bench_slots_per_line,8
uoc_bank_938,bench_snoop_ack_latency,7
uoc_bank_938,bench_uops_per_cycle,8
uoc_bank_938,cell_area_um2,2752.94
uoc_bank_938,core_area_um2,20211.4
uoc_bank_938,die_area_um2,20522.8
uoc_bank_938,excepted_endpoints,0
uoc_bank_938,exceptions,2
uoc_bank_938,hold_slack_ns,0.010076
uoc_bank_938,period_ns,1.0666
uoc_bank_938,power_mw,18.3926
uoc_bank_938,setup_slack_ns,0.042687
uoc_bank_938,synth_cells,13876
uoc_bank_938,timed_endpoints,15140
uoc_bank_938,wire_length_um,217057
uoc_bank_eco,bench_fill_after_sweep_misses,0
uoc_bank_eco,bench_fill_gap_misses,0
uoc_bank_eco,bench_fill_line_misses,0
uoc_bank_eco,bench_fill_rows_misses,0
uoc_bank_eco,bench_lookup_latency,7
uoc_bank_eco,bench_slots_per_line,8
uoc_bank_eco,bench_snoop_ack_latency,7
uoc_bank_eco,bench_uops_per_cycle,8
uoc_bank_eco,cell_area_um2,2415.44
uoc_bank_eco,core_area_um2,20211.4
uoc_bank_eco,die_area_um2,20522.8
uoc_bank_eco,excepted_endpoints,0
uoc_bank_eco,exceptions,2
uoc_bank_eco,hold_slack_ns,0.010021
uoc_bank_eco,period_ns,1.25
uoc_bank_eco,power_mw,15.6976
uoc_bank_eco,setup_slack_ns,0.050598
uoc_bank_eco,synth_cells,13474
uoc_bank_eco,timed_endpoints,15094
uoc_bank_eco,wire_length_um,208013
uoc_top,bench_fill_after_sweep_misses,0
uoc_top,bench_fill_gap_misses,0
uoc_top,bench_fill_line_misses,0
uoc_top,bench_fill_rows_misses,0
uoc_top,bench_lookup_latency,7
uoc_top,bench_slots_per_line,8
uoc_top,bench_snoop_ack_latency,7
uoc_top,bench_uops_per_cycle,8
uoc_top,cell_area_um2,3462.33
uoc_top,core_area_um2,110061
uoc_top,die_area_um2,110795
uoc_top,excepted_endpoints,300
uoc_top,exceptions,8
uoc_top,hold_slack_ns,0.010019
uoc_top,max_delays_ns,11.25
uoc_top,period_ns,1.25
uoc_top,power_mw,77.3896
uoc_top,setup_slack_ns,0.022212
uoc_top,synth_cells,17153
uoc_top,timed_endpoints,17608
uoc_top,uops_per_slot,1
uoc_top,wire_length_um,593716
uoc_top_938,bench_fill_after_sweep_misses,0
uoc_top_938,bench_fill_gap_misses,0
uoc_top_938,bench_fill_line_misses,0
uoc_top_938,bench_fill_rows_misses,0
uoc_top_938,bench_lookup_latency,7
uoc_top_938,bench_slots_per_line,8
uoc_top_938,bench_snoop_ack_latency,7
uoc_top_938,bench_uops_per_cycle,8
uoc_top_938,cell_area_um2,3490.25
uoc_top_938,core_area_um2,110061
uoc_top_938,die_area_um2,110795
uoc_top_938,excepted_endpoints,304
uoc_top_938,exceptions,10
uoc_top_938,hold_slack_ns,0.010205
uoc_top_938,max_delays_ns,16.0666
uoc_top_938,period_ns,1.0666
uoc_top_938,power_mw,90.8963
uoc_top_938,setup_slack_ns,0.056205
uoc_top_938,synth_cells,16904
uoc_top_938,timed_endpoints,17682
uoc_top_938,uops_per_slot,1
uoc_top_938,wire_length_um,613214
uoc_top_eco,bench_fill_after_sweep_misses,0
uoc_top_eco,bench_fill_gap_misses,0
uoc_top_eco,bench_fill_line_misses,0
uoc_top_eco,bench_fill_rows_misses,0
uoc_top_eco,bench_lookup_latency,7
uoc_top_eco,bench_slots_per_line,8
uoc_top_eco,bench_snoop_ack_latency,7
uoc_top_eco,bench_uops_per_cycle,8
uoc_top_eco,cell_area_um2,3252.75
uoc_top_eco,core_area_um2,110061
uoc_top_eco,die_area_um2,110795
uoc_top_eco,excepted_endpoints,296
uoc_top_eco,exceptions,8
uoc_top_eco,hold_slack_ns,0.010016
uoc_top_eco,max_delays_ns,11.25
uoc_top_eco,period_ns,1.25
uoc_top_eco,power_mw,77.2584
uoc_top_eco,setup_slack_ns,0.027712
uoc_top_eco,synth_cells,14958
uoc_top_eco,timed_endpoints,17002
uoc_top_eco,uops_per_slot,1
uoc_top_eco,wire_length_um,593128
