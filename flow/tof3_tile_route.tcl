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
