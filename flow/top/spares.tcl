# tof3_top spare cells: groups spread over the lane strips, the input section, the spine and the channel

set stage_input $::env(OUT)/place.odb
source flow/top/load.tcl
source flow/top/regions.tcl
source flow/spare_cells.tcl

# Twenty-one groups of twelve, 252 cells or 1.8% of the top's synthesized cells. The top is mostly
# registers, inverters and AND-OR selects, so a group has two scan flops.
set spare_kinds {
    {inv sg13g2_inv_2 2}
    {nand2 sg13g2_nand2_1 2}
    {nor2 sg13g2_nor2_1 1}
    {aoi21 sg13g2_a21oi_1 1}
    {oai21 sg13g2_o21ai_1 1}
    {xor2 sg13g2_xor2_1 1}
    {mux2 sg13g2_mux2_1 1}
    {buf sg13g2_buf_2 1}
    {sdff sg13g2_sdfrbp_1 2}
}

# groups of each region, as columns and rows
set spare_grids {
    "lane 0 strip" {3 1}
    "lane 1 strip" {3 1}
    "lane 2 strip" {3 1}
    "input section" {2 2}
    "spine" {3 2}
    "channel" {1 2}
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach box [region_boxes] {
    lassign $box name x1 y1 x2 y2
    if {![dict exists $spare_grids $name]} continue
    lassign [dict get $spare_grids $name] columns rows
    set dx [expr {double($x2 - $x1) / $dbu / $columns}]
    set dy [expr {double($y2 - $y1) / $dbu / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {double($x1) / $dbu + ($column + 0.5) * $dx - 20.0}]
            set y [expr {double($y1) / $dbu + ($row + 0.5) * $dy}]
            add_spare_group $x $y $spare_kinds $clock_net
        }
    }
}

global_connect
detailed_placement
check_placement -verbose
protect_spares

# figures
report_spares $reports/spares.txt
report_regions $reports/spares_regions.txt
report_design_area

save_stage spares
