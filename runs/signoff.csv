name,figure,value
tof3_tile,bench_cycles_per_decision,3
tof3_tile,bench_latency_cycles,20
tof3_tile,bench_latency_spread_cycles,0
tof3_tile,cell_area_um2,391001
tof3_tile,core_area_um2,609232
tof3_tile,die_area_um2,618772
tof3_tile,excepted_endpoints,0
tof3_tile,exceptions,5
tof3_tile,hold_slack_ns,0.062346
tof3_tile,period_ns,8.316
tof3_tile,power_mw,6.99522
tof3_tile,setup_slack_ns,0.814969
tof3_tile,synth_cells,22651
tof3_tile,timed_endpoints,10810
tof3_tile,wire_length_um,766410
tof3_top,bench_cycles_per_decision,3
tof3_top,bench_latency_cycles,20
tof3_top,bench_latency_spread_cycles,0
tof3_top,cell_area_um2,502398
tof3_top,core_area_um2,4.9904e+06
tof3_top,die_area_um2,5.19803e+06
tof3_top,excepted_endpoints,2836
tof3_top,exceptions,12
tof3_top,hold_slack_ns,0.075656
tof3_top,max_delays_ns,8.316
tof3_top,period_ns,8.316
tof3_top,power_mw,51.78
tof3_top,setup_slack_ns,0.918082
tof3_top,synth_cells,15624
tof3_top,timed_endpoints,25222
tof3_top,wire_length_um,3.03301e+06
