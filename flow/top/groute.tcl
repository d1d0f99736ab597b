# tof_top global route, for congestion in the strips, channel and spine

set stage_input $::env(OUT)/place.odb
source flow/top/load.tcl
read_constraints
source flow/top/regions.tcl
set_routing_layers -signal Metal2-Metal5

# Capacity held back for the detailed router, more on the lower layers where the cells' pins are.
# The top's cells fill a sixth of its area, so less is held back than in a tile.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt

# timing on the routes, slow corner, ideal clocks
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_timing.txt
report_tns -digits 3 >> $reports/groute_timing.txt
report_worst_slack -min -digits 3 >> $reports/groute_timing.txt
report_regions $reports/groute_regions.txt

write_guides $out/groute.guide
save_stage groute
