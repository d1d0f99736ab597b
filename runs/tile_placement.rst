Tile placement at two lanes
===========================

Trial placement of ``tof_tile`` with ``make place`` at commit 5d8291b, 4 threads,
slow corner with 5% OCV, 250 ps setup uncertainty, scan flops and clock gates in,
ideal clock. It answers whether the stage plan fits 8.316 ns once laid out.

The floorplan sizes the core at 58% of the synthesized cell area with scan flops
(248,464 um2), which gives a die of 601.44 um by 725.76 um with 260 signal pins on
the south edge. Placement added 360 port buffers and 170 repair buffers and ended
at 60.6% utilization, legal.

=================================  ===========
Stage (worst path in the stage)    Slack (ns)
=================================  ===========
tile input registers               +0.79
E1 differences                     +2.87
E2 radicand / dzp squared          +0.48 / +0.60
E3 to E7 root                      +0.83
E8 dt                              +0.95
E9 dt squared                      +0.59
E10 weighted tree                  +0.38
E11 chi2 and saturation            +0.84
tile best                          +1.57
=================================  ===========

Setup WNS was +0.38 ns under the functional constraints and +0.21 ns under the
flow's constraints, where ``scan_en`` is left free and its tree to the clock
gates' test pins is the worst path. TNS was 0. Reset recovery had +1.57 ns and
hold, before the tree, +0.23 ns. The goal of the trial was a WNS no worse than
-0.42 ns (5% of the period), so the stage plan stands without a new stage.

The same run at three lanes (23,642 cells) gave a die of 741 um by 892 um and a
WNS of +0.29 ns. Not checked here: the clock tree, routing and hold after the
tree, which the tile's sign-off record covers.
