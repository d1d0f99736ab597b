Fill trials of release 2.5
==========================

The fill was tried on the tile first, on release 2.4's routed tile, then on the top. Each
trial was read at the density report, the layout and the worst paths. The plan is
``runs/fill_plan_2_5.rst`` and its review rows FL1 to FL12 are in the design review.

Tile
----

.. list-table:: Fill of the tile's Metal2, the layer with the least room
   :header-rows: 1

   * - Trial
     - Method
     - Metal2 fill
     - Metal2 with drawn
     - Outcome
   * - F1
     - OpenROAD's ``density_fill``, squares and strips down to the filler's 1 um, 0.45 um
       spacing; without keep-outs, then with them
     - 20.7 to 23.5%, 15.6%
     - 29.9 to 32.7%, 24.8%
     - under 35%; its grid packing leaves most narrow room empty (27% only with pieces
       under the 1 um least width)
   * - F2
     - KLayout's ``fill_region`` on the room, in passes of falling sizes
     - 24.0%
     - 33.2%
     - under 35% before any keep-out
   * - F3
     - the room cut by a 5 um grid, pieces opened by 1 um (``flow/fill_shapes.py``),
       keep-outs around clock and critical nets (1.0 um, none over or under)
     - 26.7%
     - 35.9%
     - passes by 0.9 points; sign-off's DRC with density, routing and LVS pass (run
       ``tile_t1``)
   * - F4
     - F3 with the fill 2.5 um inside the outline and the pieces that break width or
       spacing cut instead of dropped
     - 28.5%
     - 37.7%
     - passes; the tile's first full sign-off found 2,110 filler corners off the 5 nm
       grid on Metal2 to Metal4, from the cuts; with the cuts widened to the grid, DRC
       with density passes (run ``tile_t2``)

The room for Metal2 fill (1 um squares 0.42 um from drawn metal) is 44.5% of the tile, and
the keep-outs take about 5 points of it. The grid cut keeps pieces under the filler's 5 um
width and 0.42 um apart without a placement grid, which is what ``density_fill`` lost.

Sign-off's slack on the filled tile of F3 (run ``tile_slack1``) was release 2.4's to the
picosecond, setup +0.81497 ns and hold +0.062346 ns, and its SPEF held the same 109.1833 pF.
The same layout with the fill as ground (``scripts/fill_spef.tcl``) held 124.02 pF, and
the flat timing check on it gave the input class +0.805 ns against +0.815 ns and fast hold
+0.063 ns against +0.062 ns.

Top
---

The first top trial took the tile of F3. Its views had changed with the fill: the
abstract showed the fill 1 um inside the outline, and the timing views came from the flow's
extraction, which counts the fill (125.89 pF against 115.03 pF). The top was therefore
synthesized and laid out again, and the new layout read +0.468 ns at the slow corner in the
flow's own timing, on ``u_xing_ctrl.cc_copy[2][0]`` to ``g_lane[1].u_lane_mem.bank_addr[5]``.
On that same layout with the fill taken out the path read +0.519 ns, so the fill cost it
0.051 ns and the new layout the rest. The tile's abstract with the TopMetal fill as an
obstruction stopped the top's grid (PDN-0233: the grid generator cut the straps at every
tile). The GDS writer found no room for Activ, because it counted the cell that holds the
DEF's fill as taken (FL1).

With the tile of F4, whose views are written without the fill and equal release 2.4's,
the top came out of synthesis, the grid, placement, the trees and routing byte for byte as
release 2.4's. The fill is its only change. The top's fill stage laid 21.2% of Metal2 fill
and 18.6% of TopMetal1, and the GDS writer 356,167 um2 of Activ fill (37.98% Activ, windows
34.98 to 49.68%). The router's checker found no marker with the fill in place.

The ECO drill on the filled top took the 456,632 metal fill shapes out, routed its four
nets with no marker, and the top's fill stage laid the fill again: 18 shapes fewer on
Metal1 to Metal5 beside the new wires, TopMetal fill unchanged.
