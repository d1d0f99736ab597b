# Tile constraints shared by the modes, which set tile_mode and tile_period

# clk
create_clock -name clk -period $tile_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_fanout 8 [current_design]

# mode
# Functional mode holds the scan controls low, so shift paths and the clock-gate
# test enable drop out of the functional timing.
if {$tile_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds scan_en high, so only the chain from scan_in to scan_out is timed
# at the shift clock and the functional paths drop out. The clock gates stay open
# and the reset stays released for the whole of a shift.
if {$tile_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
}

# port drivers and loads
set reset_input [get_ports rst_n]
set data_inputs [delete_from_list [all_inputs -no_clocks] $reset_input]
set data_outputs [all_outputs]
# The timing views are written without drivers, because the model would otherwise
# count the clock port's driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 $data_outputs

# port budgets
# Every port is registered at the tile edge. Of the 8.316 ns period the top's wire
# gets 6.0 ns and the tile keeps 2.316 ns, less 0.25 ns of uncertainty, for its
# port buffer, wire and register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 6.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# reset
# The reset fans out to every register through the tile's own buffer tree, so it
# leaves the top 4.5 ns and keeps 3.816 ns for that tree and the recovery check.
set_input_delay {*}$outside -max 4.5 $reset_input
set_input_delay {*}$outside -min 0.0 $reset_input
