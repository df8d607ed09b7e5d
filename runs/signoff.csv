name,figure,value
hb_part,bench_drain_buckets_1_and_4_cycles,18
hb_part,bench_drain_buckets_2_and_4_cycles,20
hb_part,bench_drain_buckets_3_and_4_cycles,22
hb_part,bench_drain_six_full_buckets_cycles,24
hb_part,bench_edge_rate_per_kcycle,1000
hb_part,bench_edge_to_sort_cycles,8
hb_part,cell_area_um2,510409
hb_part,core_area_um2,1.42059e+06
hb_part,die_area_um2,1.45048e+06
hb_part,excepted_endpoints,0
hb_part,exceptions,4
hb_part,hold_slack_ns,0.083115
hb_part,period_ns,9.6
hb_part,power_mw,14.2713
hb_part,setup_slack_ns,0.332482
hb_part,synth_cells,18875
hb_part,timed_endpoints,28274
hb_part,wire_length_um,1.57037e+06
hb_top,bench_hit_rate_per_kcycle,984
hb_top,bench_random_loss_ppm,0
hb_top,cell_area_um2,576206
hb_top,core_area_um2,1.20771e+07
hb_top,die_area_um2,1.215e+07
hb_top,excepted_endpoints,402
hb_top,exceptions,14
hb_top,hold_slack_ns,0.130304
hb_top,max_delays_ns,9.6
hb_top,period_ns,9.6
hb_top,power_mw,83.916
hb_top,setup_slack_ns,1.00486
hb_top,synth_cells,17493
hb_top,timed_endpoints,34812
hb_top,wire_length_um,3.29464e+06
