name,figure,value
ccu_tile,bench_bypass_hits,1346
ccu_tile,bench_cycles,44108
ccu_tile,bench_hiz_round_trip_cycles,6
ccu_tile,bench_lost_slots,0
ccu_tile,bench_tile_node_tests_per_kcycle,125
ccu_tile,cell_area_um2,8699.84
ccu_tile,core_area_um2,16089.8
ccu_tile,die_area_um2,17162.9
ccu_tile,excepted_endpoints,0
ccu_tile,exceptions,2
ccu_tile,hold_slack_ns,0.005016
ccu_tile,period_ns,1.25
ccu_tile,power_mw,12.3314
ccu_tile,setup_slack_ns,0.025324
ccu_tile,synth_cells,57105
ccu_tile,timed_endpoints,32218
ccu_tile,wire_length_um,305489
kratie_ccu,bench_bypass_hits,4655
kratie_ccu,bench_hiz_round_trip_cycles,6
kratie_ccu,bench_node_tests_per_kcycle,1000
kratie_ccu,cell_area_um2,4038.69
kratie_ccu,core_area_um2,288734
kratie_ccu,die_area_um2,293395
kratie_ccu,excepted_endpoints,1289
kratie_ccu,exceptions,9
kratie_ccu,hold_slack_ns,0.002207
kratie_ccu,max_delays_ns,16.25
kratie_ccu,period_ns,1.25
kratie_ccu,power_mw,170.58
kratie_ccu,setup_slack_ns,0.087867
kratie_ccu,synth_cells,17307
kratie_ccu,timed_endpoints,29302
kratie_ccu,wire_length_um,879938
