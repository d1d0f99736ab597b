# Evaluator tile of the three-lane product, three evaluators, hardened and placed four times in tof3_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # twice the planned 16,000 cells of a three-evaluator tile, as a ceiling

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 3% static drop

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316                 # 120.24 MHz, three cycles per bunch crossing
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                  # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[goal]]
figure = "setup_slack_func_slow_ns"      # faster speed grade: setup met at 132.26 MHz (7.560 ns),
min = 0.756                              # 10% above the operating clock; the port budgets are absolute,
                                         # so this is a slack of 0.756 ns at 8.316 ns
