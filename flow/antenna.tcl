# Antenna repair on the global routes
set stage_input $::env(OUT)/groute.odb
source flow/load_corners.tcl
set reports $out/reports

set before [check_antennas -report_file $reports/antenna_groute.txt]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set after [check_antennas -report_file $reports/antenna_repaired.txt]
puts "antenna: $before nets before repair, $after after"

estimate_parasitics -global_routing
set summary [open $reports/antenna_summary.txt w]
puts $summary "antenna violations: $before before repair, $after after"
foreach line [report_corners antenna] { puts $summary $line }
close $summary

save_stage antenna
