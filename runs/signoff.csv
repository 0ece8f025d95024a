name,figure,value
ste,bench_cycles_per_point,217.71
ste,bench_grid_cycles_per_point,191.81
ste,bench_lanes,16
ste,cell_area_um2,10864.1
ste,core_area_um2,35004.2
ste,die_area_um2,36742.2
ste,excepted_endpoints,286
ste,exceptions,9
ste,frames_per_s_at_16_lanes,315.395
ste,hold_slack_ns,0.001996
ste,max_delays_ns,3.888
ste,period_ns,0.888
ste,power_mw,150.45
ste,setup_slack_ns,0.001661
ste,synth_cells,48891
ste,timed_endpoints,50550
ste,wire_length_um,671302
ste_eco,bench_cycles_per_point,217.71
ste_eco,bench_grid_cycles_per_point,191.81
ste_eco,bench_lanes,16
ste_eco,cell_area_um2,10891.2
ste_eco,core_area_um2,35004.2
ste_eco,die_area_um2,36742.2
ste_eco,eco_touched_pct,0.518861
ste_eco,excepted_endpoints,286
ste_eco,exceptions,9
ste_eco,frames_per_s_at_16_lanes,315.395
ste_eco,hold_slack_ns,0.001726
ste_eco,max_delays_ns,3.888
ste_eco,period_ns,0.888
ste_eco,power_mw,150.871
ste_eco,setup_slack_ns,0.001466
ste_eco,synth_cells,64179
ste_eco,timed_endpoints,50550
ste_eco,wire_length_um,704089
