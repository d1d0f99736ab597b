# The three-lane top at the activity of a self-test, for power, IR drop and the current-density
# check only: `signoff run signoff/tof3_top.selftest.toml --only power,ir`. The layout, modes and
# supplies are the signed-off configuration's; the activity is the project bench's self-test
# workload (self-tests back to back, traffic off), which is none of the bench's twelve runs.
include = "signoff/tof3_top.common.toml"
name = "tof3_top-selftest"

# Each SRAM counts one access a cycle at its costlier access at the power check's corner (a bank
# write 63.44 pJ, a table write 80.02 pJ, at 120.24 MHz), as scripts/sram_power.py --every-cycle
# gives it; the Liberty's own share, weighed by the product of the enables' duties, comes on top,
# so the SRAMs' current is overstated rather than short (runs/power_trace_2_1.rst).
[power]
workload = "+test=selftest_power"
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 7.628
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 9.622
