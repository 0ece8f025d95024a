name,figure,value
ste,bench_cycles_per_point,217.71
ste,bench_grid_cycles_per_point,191.81
ste,bench_lanes,16
ste,cell_area_um2,10898.3
ste,core_area_um2,35004.2
ste,die_area_um2,36742.2
ste,excepted_endpoints,286
ste,exceptions,9
ste,frames_per_s_at_16_lanes,315.395
ste,hold_slack_ns,-0.004706
ste,max_delays_ns,3.888
ste,period_ns,0.888
ste,power_mw,151.53
ste,setup_slack_ns,0.000301
ste,synth_cells,48887
ste,timed_endpoints,50550
ste,wire_length_um,753988
