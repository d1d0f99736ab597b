# Layout settings of the evaluator tile after placement, by stage

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf drives more.
set cts_leaf_size 8
# Registers on port paths must arrive close to the mean of the tree, so its skew is
# held well under 2% of the period.
set cts_max_skew 0.15
# Inverters only: a tree of buffers came out 0.1 ns later, and the top clocks every other sink
# that much later to match the tiles, which cost it about 1,000 hold buffers.
set cts_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# timing repair after the tree and at global route
set setup_margin 0.8
set hold_margin 0.05

# global route
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# hand-off views
set abstract_edge 2.0

# metal fill (runs/fill_plan_2_5.rst)
# Metal1 to Metal5 as flow/fill_rules_tile.json gives them: on Metal1 to Metal3, 5 um cells at the
# filler rules' 0.42 um, since Metal2 needs almost all of its room to reach 35%.
set fill_rules flow/fill_rules_tile.json
# Clock nets and the nets of the paths under 1.2 ns of setup slack at the slow corner in the flow's
# extraction (the speed grade's bound is 0.756 ns): no fill within 1 um on their own layer, none
# right over or under them.
set fill_clock_space 1.0
set fill_clock_adjacent 0.0
set fill_critical_slack 1.2
set fill_critical_skip {scan_en}
set fill_critical_space 1.0
set fill_critical_adjacent 0.0
# TopMetal fill stays 1.6 um inside the outline, so that the top's fill 3.05 um outside the tile's
# outline is 4.65 um from it.
set fill_tm_outline 1.6
