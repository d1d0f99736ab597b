Top placement and global route
==============================

Trial of ``tof_top`` with ``make top-groute top-picture`` at commit eff77fb, with
the placed tile's views (601.44 um by 725.76 um), 4 threads, slow corner, 5% OCV,
250 ps uncertainty, ideal clocks.

Synthesis gave 12,308 cells and 3,774 flops, all made scan flops: chains 0 to 3
carry 921 or 922 of the top's clk flops ahead of each tile's chain, and chain 4 the
88 cfg_clk flops. The die is 2294.84 um by 1765.26 um (1.300:1). Its height is set
by two tile rows and a spine of at least 250 um, and its width by the SRAM column
(784.48 um), the east channel, two tiles and the 20 um channel between them.

=====================================  =================
Figure                                 Result
=====================================  =================
setup WNS / TNS at placement           +0.852 ns / 0
setup WNS after global route           +0.855 ns
worst path                             table output to its capture flop
hold WNS before the tree               -0.658 ns (SRAM inputs)
utilization: lane 0, lane 1 strips     55%, 56%
utilization: input section, spine      57%, 57%
utilization: east channel              10%
global-route overflow                  19 tracks (Metal3 9, Metal5 10)
=====================================  =================

The overflow sits at the east end of the input section, where the vertex and
cluster buses turn north and south toward the lanes and the broadcast. With the
tile's global-route adjustments (Metal2 0.65, Metal3 0.5) a similar floorplan
overflowed by 1,074 tracks; with Metal2 0.5, Metal3 0.3 and 0.15 above it fell to
19. Lower placement density, a lower Metal3 adjustment and a partial blockage did
not clear it. The register file and bridge were first placed below lane 0 as the
plan says, which sent about 290 more wires through lane 0's band, so they moved
into the spine with the input stage. The hold miss on the SRAM inputs is the one
of the plan review (R12) and waits for the clock tree, which advances the SRAM
clocks. Not run here: the clock tree, detailed routing and sign-off.
