Area trials of release 2.1
==========================

The area plan ("Area plan of release 2.1" record) proposed the evaluator change, a
20.16 um margin, a 270 um spine and a 190 um channel, 5.191 mm2. The review of the plan
(rows D5 to D12 of the design review) found that the upper lanes no longer fit above the
spine once the tile is shorter than about 854 um, so the trials keep the tile at least
that tall and take the height from the spine instead.

Outline trials
--------------

Each trial ran ``make handoff gds`` on the tile and ``make top-groute`` on the top with
pins placed by rule (``PINS_BY_RULE=1``), 4 threads, in a separate work tree over commit
9ed7bcc (the evaluator change), with the input section reaching 60 um below the spine.
Overflow is the global router's count of tracks over the adjusted capacity, before and
after repair; the tightest cell is its own report. Slack is the flow's after global-route
repair. The reference is release 2.0's release build.

.. list-table::
   :header-rows: 1

   * - Trial
     - Margin, spine, channel (um)
     - Tile, die (um)
     - Overflow
     - Tightest cell
     - Setup slow / hold fast (ns)
   * - 2.0
     - 30.24, 300, 230
     - 756.00 x 858.06, 2702.70 x 2079.00 (5.619 mm2)
     - 77 / 76
     - 105%
     - +0.594 / +0.071
   * - T1
     - 20.16, 270, 190
     - 733.92 x 842.94, 2597.87 x 1998.36 (5.191)
     - floorplan failed
     - n/a
     - n/a
   * - T2
     - 20.16, 250, 210
     - 724.32 x 854.28, 2602.78 x 2002.14 (5.211)
     - 102 / 55
     - 104%
     - +0.740 / +0.069
   * - T3
     - 20.16, 240, 210
     - 720.96 x 858.06, 2597.87 x 1998.36 (5.191)
     - 305 / 291
     - 113%
     - +0.677 / +0.071
   * - T4
     - 22.68, 245, 210
     - 724.32 x 854.28, 2599.51 x 1999.62 (5.198)
     - 60 / 66
     - 102%
     - +0.726 / +0.061
   * - T5
     - 18.90, 250, 210
     - 724.32 x 854.28, 2599.51 x 1999.62 (5.198)
     - 71 / 94
     - 105%
     - +0.205 / +0.051

T1 stopped in the top floorplan on the new check: its 842.94 um tile left the input
section 26.46 um above the spine, under the 30 um that the strips' wires need to turn
round the banks. T2 showed a fault of the plan's margin. A margin of 20.16 um is not a
whole number of rows, and the floorplan moved the core up to the next row at 22.68 um,
so the margins were 22.68 um at the bottom and 17.64 um at the top, where the ring's
outer edge came within 1.14 um of the die edge. The margins are therefore whole rows:
six (22.68 um) in T4 and five (18.90 um) in T5. T3's 240 um spine made the tightest
cell, at the east end of lane 1's strip, 113% full and tripled the overflow. T4 and T5
have the same tile and die; T5 came out of the clock tree with 983 setup buffers and
935 hold buffers at global route, from a placement that moved the strips' capture flops
away from their pins, so T4 was taken. Its spine reads 83% and 68% at the quad's west
edge and at the tile gap (``flow/top/congestion.py --cut``), against 72% and 57% at
release 2.0's build, and its congestion map matches release 2.0's but for a hotter east
end of lane 1's strip.

First full passes of the T4 outline
-----------------------------------

The T4 outline was committed with the pins moved from release 2.0's assignments
(``scripts/pin_retarget.py``), and the top was routed with ``make handoff gds`` and
``make top-routed``. Routed timing and DRC were clean from the first pass, but the top
held 22,003 placed cells (fill apart) against a bound of 1.512 times its 13,925
synthesized cells, 21,054. ``make top-causes`` against release 2.0's release build::

   repair buffers                     2.1 first pass     2.0
     cts, setup                            641              9
     groute, hold, output ports            440              0
     groute, hold, other                   568            523
     SRAM leads (lanes 0, 1, 2, ns)   1.25 0.92 1.18   1.03 1.00 1.04

Three causes were found and mended one at a time (``make top-groute`` each, then routed):

* Setup repair after the tree sized 2,762 cells and added 494 buffers although no path
  failed (worst slack +0.501 ns). The router's repair works for slack in hand once its worst
  path nears its aim. It now repairs only paths that fail the margin (``tools/``), after the
  tree and after global route. A run that kept the old repair at global route added 656
  buffers there.
* The SRAM branches were tuned against a strip arrival taken before the branch was hung,
  and a branch near the root moves the strips too, so lane 1's lead came out at 0.92 ns
  where the tuning had read 1.0. The miss is now read against the strip's arrival of the
  moment, each tap is timed at five buffer sizes, and the smallest lead of at least 1.0 ns
  (up to 1.3) is taken. Two intermediate versions were undone: taps below the root alone
  gave leads of 0.90 to 0.94 ns and 1,117 hold buffers at global route, and tuning three
  times with the old reading still left lane 2 at 1.18 ns.
* With the SRAM branches hung near the root, the input stage's registers came out up to
  0.15 ns (slow corner) after the mean arrival that the input budgets count from, and
  their input pins took 476 hold buffers. Their late leaves take their input one level up
  (14 of 50 leaves moved), which left 290.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells (ratio)
     - Setup slow / hold fast, routed (ns)
     - DRC
   * - first pass
     - 22,003 (1.580), fails
     - +0.932 / +0.043
     - 0
   * - repair on failing paths after the tree, leads of at least 1.0 ns
     - 21,210 (1.523), fails
     - +0.687 / +0.041
     - 0
   * - as above, input-stage leaves pulled up, repair on failing paths at global route
     - 20,994 (1.508), passes
     - +0.537 / +0.058
     - 0

Area by region of the last run (``scripts/area_regions.py`` on its routed top):

======================================  ==============  ==============
Region                                  2.1 (mm2)       2.0 (mm2)
======================================  ==============  ==============
SRAMs                                   0.730           0.730
tiles                                   2.475           2.595
lane strips and input section           0.497           0.518
spine                                   0.415           0.537
channels                                0.569           0.617
empty column above and below the lanes  0.306 (5.9%)    0.336 (6.0%)
margins                                 0.207           0.286
die                                     5.198           5.619
top logic, cell area                    0.493           0.484
======================================  ==============  ==============

The last run's global route counted 608 tracks over the router's adjusted capacity
(all with free tracks, tightest cell 108% at the east end of lane 1's strip), against 66
in trial T4, whose pins were placed by rule, and 76 in release 2.0's build. The count
was already 757 at the first global route, before any repair, so it comes from the
placement of this run rather than from repair buffers. The detailed router finished
with 0 violations. This was seen only after the freeze and was not traced further.

The empty share is 5.89% against release 2.0's 5.98%. It fell because lane 0 stacks
down from 60 um below the spine instead of 30 um, which counts 30 um of the column as
input section: no area was saved there. The tile placed 25,782 cells (2.0: 26,306) and
met setup +0.279 ns and hold +0.071 ns in the flow.

Not run here: sign-off of these layouts, which the full pass records.
