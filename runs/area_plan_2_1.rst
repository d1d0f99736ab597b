Area plan of release 2.1
========================

Release 2.0's top is 2702.70 by 2079.00 um (5.619 mm2). Release 2.1 keeps the function,
the register map, the latency of 20 cycles, the three cycles per decision, the names and
the organisation (memory column west, vertical channel, tile quad east with the spine
between its rows), and aims at 5.25 mm2 or less at 1.3:1. Both sides of the top bind at
once (``flow/outline.tcl``), so every micron taken from the height or the width shrinks
the other side by the aspect too, and the tile's aspect moves to keep both binding.

The figures below come from ``scripts/outline_plan.tcl``, which runs the formula of
``flow/outline.tcl`` with the tile floorplan's solver and the top floorplan's rounding.
On release 2.0's tile cell area (370,430 um2 with scan flops, the tile floorplan log) it
gives 756.00 by 858.06 um and 2702.70 by 2079.00 um, the released outlines.

What sets each region
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Region
     - 2.0 (mm2)
     - What sets its size
   * - tiles
     - 2.595
     - Four tiles, each its cell area with scan flops over the starting utilization
       of 58%, with a 3.78 um margin top and bottom and 2.4 um at the sides. The
       aspect is solved so that the quad's height with the spine, and the column
       with the channels and the quad's width, give 1.3:1 together.
   * - SRAMs
     - 0.730
     - Six kit SRAMs, 784.48 um wide, R0 and MX with their pins on the long edge.
       Fixed.
   * - lane strips and input section
     - 0.518
     - The column's width times the height from the lowest lane to the highest, less
       the SRAMs: three 92 um strips (set at global route by the strips' east ends),
       lane gaps of two rows plus rounding, and an input section from 30 um below
       the spine to 37.80 um above it (at least 30 um, the rest is rounding).
   * - spine
     - 0.537
     - East of the column, the spine's height (at least 300 um, 302.40 after
       rounding) times the width. Its height is the horizontal wire count at the
       quad's west edge and at the tile gap (70% and 59% of its tracks, the
       "Three-lane floorplan" record).
   * - channels
     - 0.617
     - The west gap (80 um, full height), the vertical channel (at least 230 um,
       235.20 after rounding, since extra width goes to it) and the
       tile gap (20 um) and east room (10 um) beside the tiles. Their cell
       utilization is 10%. The channel carries the upper strips' wires to the spine
       and the register port's wires from the north edge.
   * - empty column
     - 0.336 (6.0%)
     - The column below lane 0, and 4.92 um above bank 2. The upper lanes stack up
       from 30 um above the spine, which leaves them within 6 um of the core's top
       edge, and lane 0 stacks down from 30 um below the spine, so what remains is
       the lower tile's height less lane 0 and the input section's lower reach.
   * - margins
     - 0.286
     - 30.24 um (eight rows) on each side. The TopMetal ring needs 16.5 um outside
       the core (offset 4.5, two 5 um rings, 2 um apart). The rest is free.

Proposed changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Change
     - Die (mm2), each alone on 2.0
     - Reason and risk
   * - Evaluator: carry dzp (15 bits) from E2 to E8 and square it in E9, beside
       dt*dt, in place of carrying dzp*dzp (28 bits)
     - 5.457 (tile 733.92 x 842.94)
     - The largest single group of the tile's cells is the dzp*dzp delay line,
       seven stages of 28 bits in each of three lanes, 28,805 um2 or 8.7% of the
       synthesized cell area (``scripts/register_groups.py`` on release 2.0's
       synthesis). The change removes 273 flops a tile (2,839 to 2,566), and the
       cell area with scan flops falls from 370,430 to 353,222 um2 (synthesis and
       floorplan of the change). E9 then forms two squares side by side, as E2 did
       before; a squarer of 15 bits is shallower than E10's weighted tree, the
       tightest stage. Risk: E9's setup slack, E2 loses a squarer. Same stage count,
       so latency and throughput are unchanged; the bench is the locked one.
   * - Margin 30.24 to 20.16 um
     - 5.551
     - The ring keeps its widths and offset and its outer edge stays 3.66 um
       inside the die. Pins stay on the die edge on Metal2 to Metal5, under the
       TopMetal ring. Risk: the supply sources in the top's sign-off configuration
       and the ECO drill move; pin access to the edge is unchanged.
   * - Spine 300 to 270 um
     - 5.578
     - At 300 um the spine's cuts read 70% and 59%. At the same wire count 270 um
       reads about 78% and 66%, and with smaller tiles the wires are shorter. Risk:
       overflow in the spine and broadcast or gather timing if wires detour.
   * - Channel 230 to 190 um
     - 5.537
     - At 150 um the channel overflowed beside lane 1 (1,042 tracks, west gap 40 um,
       strips 86 um); 230 um with the wider west gap and strips left 2. 190 um is
       judged at global route. Risk: overflow in the channel beside the upper
       strips, detours of the register port's wires.
   * - Input section's lower reach 30 to 60 um
     - none
     - The shorter tiles and the lower core shrink the die faster than the empty
       column, whose share would rise to about 6.2%. Lane 0 moves down 30 um,
       and the empty share falls to about 5.8%. Risk: lane 0's strip is 30 um
       farther from the spine.
   * - All together
     - 5.191 (2597.87 x 1998.36, tile 733.92 x 842.94)
     - 1.1% below the target, which covers a row or two of rounding.

Projected area by region with all changes (the formula's outline, column stack as in the
top floorplan): tiles 2.475, SRAMs 0.730, strips and input section 0.507, spine 0.461,
channels 0.536, empty column 0.299 (5.8%), margins 0.184, die 5.191 mm2. The trial's
floorplan figures replace these.

Kept, and why
-------------

* SRAMs turned R90: the column would be 191 um wide per SRAM, but six SRAMs of
  784 um no longer stack in the core's height in one column, and their pins would
  face along the column instead of into the strips.
* West gap 80 to 60 um (5.470 mm2 with the margin change on 2.0's tile, 5.310 with the
  evaluator change too): the gap beside lane 1's
  table was the hottest region before it was widened, so it is a later step only if
  the above falls short.
* Tile gap 20 um and east room 10 um are already small. The tile's utilization is
  the specification's 58%.
* Sharing the ``first`` tags between lanes (22 flops a tile) or dropping ``r2_e1``
  (needed while a new photon loads): small or against the function.

Trials
------

Each trial runs the tile to its hand-off views and the top to global route, and is
judged by overflow, the congestion map, the layout picture and placed timing at the slow
corner. The order is: all changes together; if that overflows, the spine and the channel
one at a time back towards 2.0's sizes, by the congestion map's hot region. The outline
is frozen with the RTL once a trial routes without overflow and with timing near 2.0's.

What each change risks, checked where
-------------------------------------

* Congestion: global-route overflow and the congestion map in the channel, the spine,
  the strips' east ends and the input section's corners.
* Broadcast and gather timing: flat timing of every group at both corners.
* Hold into the SRAMs: the SRAM clock lead and hold at the fast corner.
* IR drop and the supply sources: the sources move to the new ring, three on each
  side at the same fractions of the sides; static IR within the shares.
* Cells and power: top placed cells against 21,097 and 1.512 times the synthesized
  cells, tile placed cells against 26,306, macro power against 54.73 mW.
