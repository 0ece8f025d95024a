name,figure,value
ste,bench_cycles_per_point,217.71
ste,bench_grid_cycles_per_point,191.81
ste,bench_lanes,16
ste,cell_area_um2,10265.4
ste,core_area_um2,35004.2
ste,die_area_um2,36742.2
ste,excepted_endpoints,200
ste,exceptions,8
ste,frames_per_s_at_16_lanes,315.395
ste,hold_slack_ns,-0.101072
ste,max_delays_ns,3.888
ste,period_ns,0.888
ste,power_mw,147.726
ste,setup_slack_ns,-0.194201
ste,synth_cells,48887
ste,timed_endpoints,50550
ste,wire_length_um,761040
