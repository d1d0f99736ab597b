Fill plan of release 2.5
========================

Release 2.5 is release 2.4 delivered filled: ``tof3_tile`` and ``tof3_top`` meet the kit's
density rules on their own, with timing, power and IR signed off on the filled layouts. The
function, RTL, latency, outline, pins, operating clock (120.24 MHz) and speed grade (0.756 ns
of setup slack at the slow corner) stay release 2.4's.

This plan was written from release 2.4's layouts and from probes of the fill stage on them,
and corrected after its review (rows FL1 to FL12 of the design review) before the first full
pass. The corrections are listed at the end.

Density of release 2.4
----------------------

Sign-off was run with ``decks.density = true`` on a copy of each level's configuration and
``--only drc``, each with its own ``--out``, on release 2.4's build (runs ``tile24`` and
``top24``). The kit's density deck measured:

.. list-table:: Global density of release 2.4 (kit's density deck)
   :header-rows: 1

   * - Layer
     - Rule (min / max)
     - Tile
     - Top
   * - Activ
     - 35 / 55% (AFil.g, AFil.g1)
     - 36.70%
     - **31.12%**
   * - GatPoly
     - 15% (GFil.g)
     - 21.51%
     - 20.26%
   * - Metal1
     - 35 / 60% (M1.j, M1.k)
     - **30.00%**
     - **26.46%**
   * - Metal2
     - 35 / 60% (M2.j, M2.k)
     - **9.23%**
     - **11.77%**
   * - Metal3
     - 35 / 60%
     - **10.65%**
     - **14.55%**
   * - Metal4
     - 35 / 60%
     - **12.98%**
     - **15.27%**
   * - Metal5
     - 35 / 60%
     - **5.67%**
     - **9.52%**
   * - TopMetal1
     - 25 / 70% (TM1.c, TM1.d)
     - **0%**
     - **6.63%**
   * - TopMetal2
     - 25 / 70% (TM2.c, TM2.d)
     - **0%**
     - **6.69%**

Failing rules. Tile: M1.j to M5.j, TM1.c and TM2.c (7 items). Top: AFil.g, M1.j to M5.j,
TM1.c, TM2.c, and the 800 x 800 um window rules AFil.g2 (2 windows, 15.9% and 22.0% at the
south-west corner over the empty memory column), M1Fil.h (3 windows, 20.4 to 23.9%),
M2Fil.h (23), M3Fil.h (21), M4Fil.h (22) and M5Fil.h (24). The tile, 724 um wide, is
narrower than a window, and the deck placed none on it. No maximum was broken and no slit
rule (Slt.i) applies: the widest metal is the top's 5 um ring.

The deck takes about 24 minutes on the top alone (one thread, ten window rules of about two
minutes each), against 2.5 minutes on the tile. It runs beside the other checks.

How each layer is filled
------------------------

Metal fill is a stage of its own after the filler cells, at both levels
(``flow/metal_fill.tcl``, ``flow/top/metal_fill.tcl``), which saves ``metal_fill.odb``; the
final checks, extraction, views and GDS follow it. The fill shapes are database fill on the
layers' filler datatype (22), so the router's checker and sign-off's routing trace see them.

- Metal1 to Metal5. OpenROAD's ``density_fill`` was tried first on the tile. Its grid packing
  gave the tile's Metal2 24% of fill at best, and 26% is needed. The stage therefore writes
  the room for fill with KLayout (``flow/fill_shapes.py``): the outline, less every drawn
  shape of the layer (cell layouts included) grown by 0.42 um, less the keep-out boxes
  below; a grid of 5 um cells 0.42 um apart cuts it into pieces, and an opening by a 1 um
  square drops what is narrower than the filler's least width. Pieces come back as abutting
  rectangles. Metal4 and Metal5 use sparser cells (4 um and 3 um) to stay well under 60%.
  The rules are the kit's filler rules (layout rules, section 5.18): filler 1 to 5 um wide,
  0.42 um apart and from drawn metal. Where a piece breaks the width or spacing within
  itself, that part is cut away and the rest opened again.
- TopMetal1 and TopMetal2. Columns of squares up to 10 um, at least 5 um wide, 3.05 um apart
  and from other TopMetal (sections 5.23 and 5.26 ask 3 um; 3.05 is what the kit's own fill
  script keeps), in the bands between supply straps.
- Activ. Only the top needs it. It goes into the top cell of the GDS alone
  (``flow/top/gds.py``), where no cell lies, as 4 um squares on a 5 um grid, 1.5 um from
  every placed cell's layout and 2 um inside the die (section 5.6: filler 1 to 5 um, 0.42 um
  from Activ, 1.1 um from GatPoly and Cont, 1.0 um from NWell, 1.5 um from PWell:block).
  The room is the die margin and the memory column below lane 0, whose rows hold no logic
  under a hard placement blockage; the filler placement leaves them empty too. The writer
  fails when it finds no room.
- GatPoly needs no fill at either level (21.5% and 20.3%).

Where fill keeps out
--------------------

- Clock nets (the tree builder marks them): no fill within 1.0 um of a clock wire on its
  own layer, none right over or under it on the next layers, and no TopMetal1 square right
  over one of its Metal5 wires.
- Nets of the setup paths under 1.2 ns of slack at the slow corner in the flow's own
  extraction, scan enable excluded: the same. On the tile that is 729 nets on the paths to
  271 endpoints, among them ``vx_first`` into ``tile_in`` (+0.815 ns, the bound is
  +0.756 ns). At the top it takes the reduction paths (+0.880 ns).
- At the top: each tile's outline grown by 0.45 um on Metal1 to Metal5, and each SRAM's on
  Metal1 to Metal4. The SRAMs' own layouts are dense on those layers, and Metal5 over them
  holds only the top's straps, so Metal5 fill goes over them.
- TopMetal over the tiles belongs to the tile.

Tile edges. The tile's metal fill stays 2.5 um inside its outline, under the part that its
abstract closes beyond the 2 um edge band, and its TopMetal fill 1.6 um. The top's metal fill
stays 0.45 um outside the tile and its TopMetal fill 3.05 um. The gaps are 2.95 um and
4.65 um, against 0.42 um and 3 um. The top's TopMetal fill stays 3.05 um inside the die, so the
chip's own TopMetal may come up to the outline.

The top's TopMetal straps over the tiles. The top lays TopMetal1 (upright) and TopMetal2
(level) straps, 2.2 um wide and 37.8 um apart, across all four tiles and drops to each tile's
Metal5 straps where they cross. The two tile columns sit at different offsets to that grid
(8.32 and 34.6 um modulo 37.8 in x), so the tile's TopMetal1 fill leaves two lanes each
37.8 um and its TopMetal2 fill one (the rows' offsets differ by 0.74 um). The lanes come from
the top's grid (``scripts/fill_lanes.py``, which writes ``flow/tile_fill_lanes.tcl``); the
top's fill stage holds its actual straps to them and fails otherwise. The tile's TopMetal1
then holds 29.8%, its TopMetal2 44.9%.

SRAMs. The checked GDS holds the SRAMs' own layouts (the kit's bit cells are in it), so the
top's windows count them. Top fill keeps off them on Metal1 to Metal4 and fills Metal5 and
the TopMetal layers over them.

Views and pins
--------------

Pins, outline and the supply pins stay release 2.4's. The tile's views are written without
the fill and equal release 2.4's: its Metal1 to Metal5 fill lies under the abstract's closed
part, and the final extraction that the timing views come from leaves the fill out, as
sign-off's does. The top is therefore synthesized and laid out as release 2.4 was, and the
fill is its only change. The TopMetal fill is left out of the tile's abstract: an obstruction
there would make the top's grid generator cut its straps at every tile (seen in the first
trial: PDN-0233, no supply reaches the tiles). The top routes no signal above Metal5 and lays
its straps only in the lanes, which its fill stage checks. The top's abstract gains an
obstruction on TopMetal1 and TopMetal2 for each column of fill, from its first square to its
last, over the tiles too; the chip routes no TopMetal over the macro but to the pins.

The chip's own fill keeps out of the macro by the kit's markers, drawn over the whole die in
the top cell: NoMetFiller (160/0) for the metal and TopMetal fill and Activ.nofill (1/23)
for Activ. The kit limits GatPoly.nofill to 400 x 400 um (GFil.i), so the chip must keep its
GatPoly fill outside the macro's outline itself.

How fill reaches the timing
---------------------------

Sign-off's extraction does not see the fill, and the flow's final extraction and the views
now leave it out too. On the filled tile, ``signoff --only slack``
gave exactly release 2.4's figures (setup +0.81497 ns, hold +0.062346 ns), and its SPEF holds
the same total capacitance (109.1833 pF) as release 2.4's; the extraction log counts the same
wires. The flow's own extraction counts the fill: the tile's total rose from 115.03 to
125.89 pF.

Fill's effect is therefore measured by a method of our own, and the flat timing check stands
in for it:

- ``scripts/fill_spef.tcl`` reads the routed DEF in OpenROAD, turns every fill shape into a
  shape of the ground net and extracts with the kit's rules and the technology LEF's cut
  resistances. Grounded fill couples more than floating fill, so this errs on the slow side
  for setup. With the fill left out, the same script gives sign-off's SPEF total exactly.
- ``make fill-timing`` runs the flat timing check on these parasitics, with sign-off's
  capacitance scale for each corner (1.12 slow, 0.88 fast), at both levels, against the same
  bounds: setup at least +0.756 ns at slow, hold at least 0 at fast.

First measure on the tile, keep-outs in place: the input class (``vx_first`` into
``tile_in``) goes from +0.815 to +0.805 ns, the internal class from +0.989 to +0.944 ns, and
fast hold from +0.062 to +0.063 ns. The total capacitance rises 13.6%.

Risks
-----

- Metal2 on the tile reaches 37.7% against 35%, and the keep-outs cost about 5 points of it.
  A larger keep-out, or a denser route, can fail the rule.
- The TopMetal1 lanes on the tile depend on the top's strap pitch and the tiles' places. A
  change of either needs the lanes written again; the top's check fails until then.
- The deck adds about 24 minutes of one thread to the top's sign-off unfilled, and more
  filled (the tile's took half as long again).
- Power and drop are signed off on fill-blind parasitics. The fill's power is bounded from
  the added wire capacitance and recorded with the release.
- Sign-off cannot judge timing with fill. The own check's parasitics are an upper bound of
  fill's coupling, not a measure.

Changes after the review
------------------------

- The top's GDS writer left out the cell that holds the DEF's fill when it looked for room
  for Activ, and fails without room (FL1).
- The top's abstract closes TopMetal over its fill, and the fill keeps 3.05 um inside the die
  (FL2).
- The tile's fill keeps 2.5 um inside its outline and its views are written without fill, so
  the top is release 2.4's (FL3, FL9).
- TopMetal1 fill leaves out squares over Metal5 clock and critical wires (FL5).
- Failing pieces lose only the offending part; the keep-out values are 1.0 and 0 um (FL6,
  FL10).
- The lane check counts straps within 3.05 um outside a tile and was seen to fail with a lane
  left out (FL12).
