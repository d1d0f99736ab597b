# tof3_top global route, then repair on the routes

set stage_input $::env(OUT)/cts.odb
source flow/top/corners.tcl
source flow/top/regions.tcl
source flow/top/ties.tcl
read_constraints

# The tile's abstract carries the antenna areas of its pins, so the router's antenna check sees
# the nets into the tiles whole. Diodes go only where antenna repair finds a net over the ratio,
# after global and after detailed routing.

# Capacity held back for the detailed router, more on the lower layers where the cells' pins are.
# The top's cells fill a sixth of its area, so less is held back than in a tile.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

estimate_parasitics -global_routing
write_summary $reports/groute_before_repair.txt [report_corners groute-before-repair]

# repair, then the routes again for the guides that the detailed router follows
# Hold repair keeps 0.8 ns of setup in hand on these routes. Without it, delay cells on the D
# inputs of a lane's table and scrub address flops, met by 0.5 ns of routed hold, took their
# paths from the bank's capture register 0.1 ns under the speed grade.
repair_design
repair_failing_setup 0.05
repair_timing -hold -hold_margin 0.05 -setup_margin 0.8
detailed_placement
check_placement -verbose
global_connect
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

# Hold is mended once more on the new routes, which move the short paths into the SRAMs most.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -setup_margin 0.8
# Hold repair splits shared ties again, so they are shared after it.
puts "shared tie cells: [share_tie_cells 8 80.0]"
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# figures
estimate_parasitics -global_routing
report_design_area
write_summary $reports/groute_summary.txt [report_corners groute]
report_sram_clocks $reports/groute_sram_clocks.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/groute_setup_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/groute_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.txt
report_regions $reports/groute_regions.txt

write_guides $out/groute.guide
save_stage groute
