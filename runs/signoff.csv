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
tof_top,cell_area_um2,402528
tof_top,core_area_um2,3.80834e+06
tof_top,die_area_um2,4.05099e+06
tof_top,excepted_endpoints,2478
tof_top,exceptions,12
tof_top,hold_slack_ns,0.081067
tof_top,max_delays_ns,8.316
tof_top,period_ns,8.316
tof_top,power_mw,49.2805
tof_top,setup_slack_ns,1.00186
tof_top,synth_cells,12278
tof_top,timed_endpoints,19001
tof_top,wire_length_um,1.98845e+06
tof_top-delayed-veto,bench_cycles_per_decision,3
tof_top-delayed-veto,bench_latency_cycles,20
tof_top-delayed-veto,bench_latency_spread_cycles,0
tof_top-delayed-veto,cell_area_um2,402528
tof_top-delayed-veto,core_area_um2,3.80834e+06
tof_top-delayed-veto,die_area_um2,4.05099e+06
tof_top-delayed-veto,excepted_endpoints,2490
tof_top-delayed-veto,exceptions,12
tof_top-delayed-veto,hold_slack_ns,0.081067
tof_top-delayed-veto,max_delays_ns,8.316
tof_top-delayed-veto,period_ns,8.316
tof_top-delayed-veto,power_mw,49.2826
tof_top-delayed-veto,setup_slack_ns,1.00207
tof_top-delayed-veto,synth_cells,12313
tof_top-delayed-veto,timed_endpoints,19010
tof_top-delayed-veto,wire_length_um,1.99143e+06
