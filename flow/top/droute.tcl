# tof3_top detailed route on the global guides

set stage_input $::env(OUT)/antenna.odb
source flow/top/corners.tcl
read_constraints

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/droute_violations.rpt -verbose 1
set markers [finish_routing]
set antennas [check_antennas -report_file $reports/antenna_routed.txt]
write_summary $reports/droute_summary.txt [list \
    "router violations after detailed routing: $markers" \
    "antenna violations after detailed routing: $antennas"]

save_stage route
