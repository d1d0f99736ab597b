name,figure,value
tof_tile,bench_cycles_per_decision,3
tof_tile,bench_latency_cycles,20
tof_tile,bench_latency_spread_cycles,0
tof_tile,cell_area_um2,266002
tof_tile,core_area_um2,427473
tof_tile,die_area_um2,435456
tof_tile,excepted_endpoints,0
tof_tile,exceptions,5
tof_tile,hold_slack_ns,0.069351
tof_tile,period_ns,8.316
tof_tile,power_mw,6.28536
tof_tile,setup_slack_ns,0.385631
tof_tile,synth_cells,15300
tof_tile,timed_endpoints,8007
tof_tile,wire_length_um,510969
