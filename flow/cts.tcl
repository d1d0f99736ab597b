# Clock tree, then setup and hold repair at both corners on the propagated clock
set stage_input $::env(OUT)/spares.odb
set clock_tree_built 0
source flow/load_corners.tcl
set reports $out/reports

estimate_parasitics -placement
build_clock_tree $cts_leaf_size $cts_max_skew 0 $cts_cells

# The port delays are set again against the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $stage_sdc
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_corners cts-before-repair

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# figures
estimate_parasitics -placement
report_design_area
set figures [report_corners cts]
set summary [open $reports/cts_summary.txt w]
foreach line $figures { puts $summary $line }
close $summary
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/cts_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

save_stage cts
