# tof3_top antenna repair on the global routes

set stage_input $::env(OUT)/groute.odb
source flow/top/corners.tcl
read_constraints

set before [check_antennas -report_file $reports/antenna_groute.txt]
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect
set after [check_antennas -report_file $reports/antenna_repaired.txt]

estimate_parasitics -global_routing
write_summary $reports/antenna_summary.txt [concat \
    [list "antenna violations: $before before repair, $after after"] [report_corners antenna]]

save_stage antenna
