# Placement: timing-driven global placement, electrical repair, legal placement
set stage_input $::env(OUT)/pdn.odb
source flow/load.tcl

# Every port that switches gets its own buffer at the edge.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# figures
set reports $::env(OUT)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

report_register_groups $reports/place_groups.txt

save_stage place
write_verilog $out/place.v
