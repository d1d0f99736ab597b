# The three-lane top as signed off: the shared configuration, the sustained run's activity and
# the goals
include = "signoff/tof3_top.common.toml"

# Activity of the top comes from the project bench's sustained run.
[power]
workload = "test=workload"
# The SRAMs' access power, which the power check's reading of the kit's Liberty leaves out
# (runs/power_trace_2_1.rst): each macro's largest over its instances, from the accesses of
# the sustained run and the Liberty's energies at the power check's corner, as
# scripts/sram_power.py --toml gives them. Release 2.4's layout gives the same accesses and values.
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.697
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.902

# The macro's power on the sustained workload (CTRL[2] at 0, no self-test) at the power check's
# corner, SRAM access power included: release 2.3's goal, 5% below release 2.2's 58.94 mW
# (runs/power_plan_2_3.rst).
[[goal]]
figure = "power_mw"
max = 56.0

# outline fixed at the RTL freeze of release 2.1: 2599.51 x 1999.62 um, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 5198033

# hand-off views committed under handoff/, as make top-handoff writes them
[[rebuilt]]
committed = "handoff/tof3_top/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/tof3_top/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/tof3_top/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/tof3_top/*_pins.txt"
built = "build/handoff/*_pins.txt"
