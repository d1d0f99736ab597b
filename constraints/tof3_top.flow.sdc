# Top, functional timing with scan_en left free for the layout flow
set top_mode flow
set core_period 8.316
set config_period 50.0
source [file join [file dirname [info script]] tof3_top.common.sdc]

# The SRAM inputs are repaired to 0.15 ns of hold in the flow, three times the rest, because their hold
# time is over a nanosecond and moves with the clock branch that is built for them.
set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
