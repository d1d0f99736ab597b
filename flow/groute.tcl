# Global route, then timing repair on the routed estimates
set stage_input $::env(OUT)/cts.odb
source flow/load_corners.tcl
set reports $out/reports

# Metal2 takes most of the pin access, and a crowded Metal2 slows detailed routing,
# so global routing may fill only a third of its tracks.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners groute-before-repair

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose
global_connect

# figures
estimate_parasitics -global_routing
report_design_area
set summary [open $reports/groute_summary.txt w]
foreach line [report_corners groute] { puts $summary $line }
close $summary
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/groute_setup_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/groute_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.txt

save_stage groute
