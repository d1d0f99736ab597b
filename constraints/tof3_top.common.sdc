# Top constraints shared by the modes; top_mode, core_period and config_period come from the mode file

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Functional mode holds scan shift and test mode off, so the reset synchronizers are in use and
# clock gates follow their enables.
if {$top_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# The layout flow leaves scan_en open, so that the shift paths between flops are timed at the core
# period and get hold repair too.
if {$top_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds scan_en and test_mode high. Test mode bypasses the reset synchronizers, so the
# tester holds both resets released, or they would reach every clear pin straight from the pins.
if {$top_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode rst_n cfg_rst_n}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# clk: cluster and vertex inputs (west), results (east)
set core_outside [at_mean_arrival clk]
set cluster_inputs [get_ports {cl_valid[*] cl_data[*] cl_first}]
set vertex_inputs [get_ports {vx_valid[*] vx_data[*] vx_first}]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $cluster_inputs
set_input_delay {*}$core_outside -min 0.0 $cluster_inputs
set_input_delay {*}$core_outside -max 4.5 $vertex_inputs
set_input_delay {*}$core_outside -min 0.0 $vertex_inputs
set_output_delay {*}$core_outside -max 3.7 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# clk: scan chains 0 to 3 (south)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# cfg_clk: register port (north)
set config_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config_outside -max 20.0 $register_inputs
set_input_delay {*}$config_outside -min 0.0 $register_inputs
set_output_delay {*}$config_outside -max 20.0 $register_outputs
set_output_delay {*}$config_outside -min 0.0 $register_outputs

# cfg_clk: scan chain 4 (south)
set_input_delay {*}$config_outside -max 2.0 [get_ports {scan_in[4]}]
set_input_delay {*}$config_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$config_outside -max 2.0 [get_ports {scan_out[4]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[4]}]

# raw resets
# Both resets are asserted asynchronously and reach only the clear pins of their synchronizers, so
# they get a bound of one core period and no hold check. In shift mode they are held.
if {$top_mode ne "shift"} {
    set_max_delay 8.316 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

# register bridge, cfg_clk to clk
# The request enters the core through two two-flop synchronizers, one cleared by the core reset and
# one outside it, and the held write enable, address and data are sampled only after the first
# synchronized request rises, two clk edges later. One core period bounds all of them, and hold is
# meaningless between the asynchronous clocks.
set request_sync [get_cells {u_reg_bridge.u_request_sync.stage1* u_reg_bridge.u_request_held_sync.stage1*}]
set held_request [get_cells {u_reg_bridge.held_*}]
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync
set_max_delay 8.316 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# register bridge, clk to cfg_clk
# The acknowledge, the idle flag and the core's reset state enter the configuration side through
# two-flop synchronizers. The read data is loaded at the core's completion of a request, and the
# acknowledge rises only once that load is kept. A kept word is held, through a core reset too,
# until the synchronizer outside the core reset sees the request dropped, which is after reg_rdata
# has copied it at the edge where the synchronized acknowledge completes the request. The same
# bound of one core period applies.
set answer_sync [get_cells {u_reg_bridge.u_ack_sync.stage1* u_reg_bridge.u_idle_sync.stage1* u_reg_bridge.u_ready_sync.stage1*}]
set held_answer [get_cells {u_reg_bridge.read_data*}]
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to $answer_sync
set_false_path -hold -from [get_clocks clk] -to $answer_sync
set_max_delay 8.316 -ignore_clock_latency -from $held_answer -to [get_clocks cfg_clk]
set_false_path -hold -from $held_answer -to [get_clocks cfg_clk]
