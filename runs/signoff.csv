name,figure,value
tof_tile,bench_cycles_per_decision,3
tof_tile,bench_latency_cycles,20
tof_tile,bench_latency_spread_cycles,0
tof_tile,cell_area_um2,268279
tof_tile,core_area_um2,427473
tof_tile,die_area_um2,435456
tof_tile,excepted_endpoints,0
tof_tile,exceptions,5
tof_tile,hold_slack_ns,0.057462
tof_tile,period_ns,8.316
tof_tile,power_mw,6.35353
tof_tile,setup_slack_ns,0.373269
tof_tile,synth_cells,15300
tof_tile,timed_endpoints,8007
tof_tile,wire_length_um,517374
tof_top,bench_cycles_per_decision,3
tof_top,bench_latency_cycles,20
tof_top,bench_latency_spread_cycles,0
tof_top,cell_area_um2,369189
tof_top,core_area_um2,3.80834e+06
tof_top,die_area_um2,4.05099e+06
tof_top,excepted_endpoints,2492
tof_top,exceptions,12
tof_top,hold_slack_ns,0.066264
tof_top,max_delays_ns,8.316
tof_top,period_ns,8.316
tof_top,power_mw,44.8635
tof_top,setup_slack_ns,1.17488
tof_top,synth_cells,10886
tof_top,timed_endpoints,19085
tof_top,wire_length_um,1.93026e+06
