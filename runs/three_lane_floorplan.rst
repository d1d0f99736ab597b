Three-lane floorplan
====================

The three-lane top keeps the two-lane organisation: the SRAM column west, the vertical
channel, the tile quad east with the spine between its rows. What had to be found was
the spine's height, the channel's width and the tile's aspect. The outline is now
derived in ``flow/outline.tcl``, which both floorplans read. The tile's floorplan
solves for the core height at which its width, the margins, the west gap, the column,
the channel, the tile gap and the east strip make the top exactly 1.3 times as wide as
two tiles and the spine are high, at the tile's 58% starting utilization. So the quad's
height and the column-plus-quad width bind together, and only rounding to rows and
sites decides which side grows.

All trials ran ``make handoff gds`` on the tile and ``make top-groute`` on the top with
pins placed by rule (``PINS_BY_RULE=1``), 4 threads, on the working tree over commit
61b39f2 with ``N_LANES = 3``. Synthesis gave 22,895 tile cells (2,839 flops) and
13,930 top cells (4,722 flops). Slack is the flow's reading after global-route repair.
Overflow is the global router's final count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine, channel, west gap, strip (um)
     - Die (um)
     - Overflow (tracks)
     - Setup slow / hold fast (ns)
     - Tightest routing cell
   * - 1
     - 350, 150, 40, 86
     - 2658.47 x 2044.98
     - 1,042 (Metal2 761)
     - +0.655 / +0.056
     - channel beside lane 1, 99%
   * - 2
     - 350, 230, 40, 86
     - 2707.61 x 2082.78
     - 730 (Metal2 459)
     - +0.833 / +0.074
     - input section's north-east corner, 101%
   * - 3
     - as 2, lower lane on the core's edge
     - 2707.61 x 2082.78
     - 1,710 (Metal2 1,299)
     - +0.351 / +0.053
     - west gap beside lane 1's table, 118%
   * - 4
     - 350, 230, 80, 86
     - 2727.27 x 2097.90
     - 20
     - +0.697 / +0.066
     - east end of lane 1's strip, 99%
   * - 5
     - 350, 230, 80, 92
     - 2727.27 x 2097.90
     - 7
     - +0.630 / +0.076
     - input section's north-east corner, 97%
   * - 6
     - 300, 230, 80, 92
     - 2702.70 x 2079.00
     - 2
     - +0.716 / +0.071
     - input section's north-east corner, 98%

Trial 1 used the plan's figures. Its congestion map showed the channel beside the two
upper lanes red from lane 1's strip down to the input section: with two lanes above
the spine, the channel carries the wires of both upper strips, where at two lanes it
carried one. Widening it to 230 um (trial 2) cleared the channel. The west gap beside
lane 1's table and the input section's corners stayed hot. Trial 3 put lane 0 on the
core's bottom edge, so that the input section took the column's spare height. The
placer then spread the input logic south, the strips' wires went farther, overflow
doubled and setup lost half a nanosecond, so that was undone. Trial 4 doubled the west
gap to 80 um, since lane 1's strip sends the wires of its west half round the table
there. Overflow fell to 20 tracks, all at the east end of lane 1's strip, whose cells
hold both upper lanes' table and stage registers. A strip of 92 um (trial 5) left 7.

Trial 6 is the spine. Counting the global routes' horizontal wires across the spine at
the quad's west edge and at the gap between the tiles, against the spine's horizontal
tracks after the router's adjustments (``flow/top/congestion.py --cut``), gives the
share that the spine's height has to keep. Release 1.2's two-lane spine of 253 um read
60% and 75% (``--cut 1054 --cut 1644`` on its release build). The three-lane spine of
300 um reads 70% and 59%, the same load, with overflow 2. A 350 um spine would hold
about 15% more tracks that the routes do not need, and the die would be 0.10 mm2
larger. The spine is therefore 300 um, and the plan's estimate of 350 um, made from
signal counts alone, is not needed.

Outline and area
----------------

The tile is 756.00 by 858.06 um with 361 signal pins on its south edge, and the top
2702.70 by 2079.00 um (1.3000:1, 5.619 mm2). After the spare cells were added (25
groups in the tile, 21 in the top) both levels were routed with the pins placed from
the assignments written from these layouts (``flow/tof3_tile.pins``,
``flow/top/tof3_top.pins``), and their final DEFs were equal byte for byte to the
layouts placed by rule.

Area by region (``scripts/area_regions.py`` on the routed top, and on release 1.2's
release build for the last column):

======================================  =================  =================
Region                                  Three lanes (mm2)  Release 1.2 (mm2)
======================================  =================  =================
SRAMs                                   0.730              0.487
tiles                                   2.595              1.742
lane strips and input section           0.518              0.393
spine                                   0.537              0.357
channels                                0.617              0.373
empty column above and below the lanes  0.336 (6.0%)       0.457 (11.3%)
margins                                 0.286              0.243
die                                     5.619              4.051
top logic, cell area                    0.484              0.369
======================================  =================  =================

The empty share is below release 1.2's. It is the column below lane 0, since the two
upper lanes fill the column from the core's top edge down to 38 um above the spine.
Utilization by region after the spare cells: lane strips 34%, 53% and 41%, input
section 47%, spine 43%, channel 10%.

Routed with the derived outline, the flow read setup +0.223 ns at the tile and
+0.787 ns at the top, and hold +0.065 and +0.047 ns at the fast corner. The top then
held 22,771 placed cells (fill apart) against 14,134 synthesized, a ratio of 1.611
against release 1.2's 1.511. Repair buffers are 5,174 against release 1.2's 3,096, most
of them on nets of 600 um and more into and out of the SRAMs and along the spine
(``make top-causes``). That target is open.

Not run here: sign-off of these layouts, which the first full pass records.
