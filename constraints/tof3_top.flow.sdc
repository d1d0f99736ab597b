# Top, functional timing with scan_en left free for the layout flow
set top_mode flow
set core_period 8.316
set config_period 50.0
source [file join [file dirname [info script]] tof3_top.common.sdc]

# The SRAM inputs are repaired to 0.15 ns of hold in the flow, three times the rest, because their hold
# time is over a nanosecond and moves with the clock branch that is built for them.
set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]

# The core's input ports are timed for hold against the register at the mean clock arrival, in
# another branch of the tree than the input stage, so the tree's delays do not cancel on them.
# The repair stages estimate the vias above Via1 at the platform's resistance, so they see the
# input stage's leaf about 0.1 ns earlier than the routed extraction and sign-off do (0.098 ns
# on release 2.2's u_in_stage.cl_word_q[67], runs/clock_correlation_2_3.rst). The flow repairs
# these inputs to 0.1 ns more hold than sign-off asks; their setup budget leaves several
# nanoseconds.
set_input_delay {*}$core_outside -min -0.1 [concat $cluster_inputs $vertex_inputs $core_scan_inputs]
