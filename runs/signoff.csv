name,figure,value
tof3_tile,bench_cycles_per_decision,3
tof3_tile,bench_latency_cycles,20
tof3_tile,bench_latency_spread_cycles,0
tof3_tile,cell_area_um2,404085
tof3_tile,core_area_um2,638896
tof3_tile,die_area_um2,648693
tof3_tile,excepted_endpoints,0
tof3_tile,exceptions,5
tof3_tile,hold_slack_ns,0.069811
tof3_tile,period_ns,8.316
tof3_tile,power_mw,7.92467
tof3_tile,setup_slack_ns,0.191164
tof3_tile,synth_cells,22895
tof3_tile,timed_endpoints,11902
tof3_tile,wire_length_um,799827
tof3_top,bench_cycles_per_decision,3
tof3_top,bench_latency_cycles,20
tof3_top,bench_latency_spread_cycles,0
tof3_top,cell_area_um2,465450
tof3_top,core_area_um2,5.33277e+06
tof3_top,die_area_um2,5.61891e+06
tof3_top,excepted_endpoints,2492
tof3_top,exceptions,12
tof3_top,hold_slack_ns,0.044299
tof3_top,max_delays_ns,8.316
tof3_top,period_ns,8.316
tof3_top,power_mw,54.7315
tof3_top,setup_slack_ns,0.99151
tof3_top,synth_cells,14134
tof3_top,timed_endpoints,23883
tof3_top,wire_length_um,2.83075e+06
