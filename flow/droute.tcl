# Detailed route on the global guides
set stage_input $::env(OUT)/antenna.odb
source flow/load_corners.tcl
set reports $out/reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/droute_violations.rpt -verbose 1
set markers [finish_routing]
set antennas [check_antennas -report_file $reports/antenna_routed.txt]

set summary [open $reports/droute_summary.txt w]
puts $summary "router violations after detailed routing: $markers"
puts $summary "antenna violations after detailed routing: $antennas"
close $summary
puts "droute: $markers router violations, $antennas antenna violations"

save_stage route
