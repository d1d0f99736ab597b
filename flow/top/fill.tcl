# tof3_top filler cells in every gap of the rows

set stage_input $::env(OUT)/route_fixed.odb
source flow/top/corners.tcl
source flow/top/rails.tcl

rails_off_ring VDD
rails_off_ring VSS

# Decap cells are left out, because they break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage fill
