tb/tof_pins.sv
tb/tof_ref_pkg.sv
tb/tof_bench_pkg.sv
tb/tof_tb.sv
