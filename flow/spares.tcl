# Spare cells: groups on a regular grid over the core, legalized among the placed logic
set stage_input $::env(OUT)/place.odb
source flow/load.tcl
source flow/spare_cells.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_dx [expr {double([$core dx]) / $dbu}]
set core_dy [expr {double([$core dy]) / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $core_dx / $columns - 20.0}]
    set y [expr {$core_y + ($row + 0.5) * $core_dy / $rows}]
    add_spare_group $x $y $spare_kinds $clock_net
  }
}

global_connect
detailed_placement
check_placement -verbose
protect_spares

# figures
set reports $::env(OUT)/reports
report_spares $reports/spares.txt
estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage spares
