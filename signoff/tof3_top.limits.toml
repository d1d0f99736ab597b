# Amboseli-TOF three-lane macro: the top level, with four tof3_tile instances and one bank and one table per photon lane.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                     # twice the planned 12,000 top-level cells, as a ceiling

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% static drop

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316                 # 120.24 MHz, three cycles per bunch crossing
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0                  # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

# scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                  # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 3.3]             # deserializer adjacent
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vx_*"
modes = ["func"]
input_ns = [0.0, 4.5]             # track receiver across the die
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.7]            # global-trigger formatter
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]            # register port, on cfg_clk
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_latency_cycles"   # largest over every crossing of the sustained run
max = 23

[[goal]]
figure = "bench_latency_spread_cycles"   # largest minus smallest over the same crossings
max = 0

[[goal]]
figure = "bench_cycles_per_decision"     # sustained throughput: one full decision per crossing
max = 3.0

[[goal]]
figure = "setup_slack_func_slow_ns"      # faster speed grade: setup met at 132.26 MHz (7.560 ns),
min = 0.756                              # 10% above the operating clock; the port budgets are absolute,
                                         # so this is a slack of 0.756 ns at 8.316 ns
