# Layout settings of the evaluator tile, by stage

set design tof3_tile
set sdc_file constraints/tof3_tile.flow.sdc

# floorplan
# The core is sized from the cell area with every flop already a scan flop. Its aspect follows
# the top's outline (flow/outline.tcl).
set core_utilization 0.58
# Outline frozen at release 2.1 (724.32 x 854.28 um): 224 rows of 1,499 sites. Release 2.2's scan
# capture change adds about 1,200 um2 of cells, which alone would ask for 225 rows of 1,497.
set core_rows 224
set core_sites 1499
set core_margin {3.78 3.78 2.4 2.4}
set core_site CoreSite
set pin_edge bottom
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set signal_layers Metal2-Metal4
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_column_width 40.0
set scan_never_last {*sync*stage1*}

# power grid
set rail_width 0.44
set strap_layer Metal4
set strap_width 1.6
set strap_pitch 50.4
set strap_offset 12.0
set supply_layer Metal5
set supply_width 2.2
set supply_pitch 75.6
set supply_offset 18.9

# placement
set place_density 0.66
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}
set report_paths 20

# spare cells
# Twenty-five groups of twelve on a 5 x 5 grid over the core, 300 cells or 1.3% of the tile's
# synthesized cells, in the tile's own mix of adder gates.
set spare_grid {5 5}
set spare_kinds {
  {inv sg13g2_inv_2 2}
  {nand2 sg13g2_nand2_1 2}
  {nor2 sg13g2_nor2_1 2}
  {aoi21 sg13g2_a21oi_1 1}
  {oai21 sg13g2_o21ai_1 1}
  {xor2 sg13g2_xor2_1 1}
  {mux2 sg13g2_mux2_1 1}
  {buf sg13g2_buf_2 1}
  {sdff sg13g2_sdfrbp_1 1}
}
