name,figure,value
hb_part,bench_edge_rate_per_kcycle,1000
hb_part,bench_edge_to_sort_cycles,8
hb_part,cell_area_um2,479588
hb_part,core_area_um2,1.42059e+06
hb_part,die_area_um2,1.45048e+06
hb_part,excepted_endpoints,0
hb_part,exceptions,4
hb_part,hold_slack_ns,0.084983
hb_part,period_ns,9.6
hb_part,power_mw,26.888
hb_part,setup_slack_ns,0.265337
hb_part,synth_cells,18218
hb_part,timed_endpoints,26852
hb_part,wire_length_um,1.47103e+06
