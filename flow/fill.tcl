# Filler cells in every gap of the rows
set stage_input $::env(OUT)/route.odb
source flow/load_corners.tcl

# Decap cells are left out, because they break the kit's Metal1 spacing rule.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage fill
