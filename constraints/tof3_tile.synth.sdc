# Tile, timing for synthesis
# Synthesis works to a clock 1.116 ns shorter than the operating period, so that it builds
# the datapath's adders for the speed grade of 7.560 ns with 0.36 ns to spare for the
# layout's estimate. The port budgets stay absolute. The layout and sign-off keep 8.316 ns.
set tile_mode flow
set tile_period 7.2
source [file join [file dirname [info script]] tof3_tile.common.sdc]
