Release 2.2, first full pass (not signed off)
=============================================

Commit b9d881c: the RTL of release 2.2 (scan capture through the gates' enables, March C-
self-test) laid out at both levels in release 2.1's outline, and sign-off run once on each
level without the release bars (``signoff run signoff/tof3_tile.toml`` and
``signoff/tof3_top.toml``, runs so22_tile and so22_top). The run decides what stands between
this layout and release 2.2.

Layout (flow)
-------------

- Tile: 224 rows of 1,499 sites kept (the frozen outline; the cell area alone asked for 225 of
  1,497, 58.2% used). 26,092 placed cells (bound 26,306), 22,807 synthesized.
- Top: 22,180 placed cells of 15,056 synthesized (1.473), within 1.512 x 15,056 = 22,764 and
  within 20,994 + 1.512 x 1,131 = 22,704. Empty share 5.9%. Flow slack: setup +0.781 ns slow,
  hold +0.059 ns fast; router markers 0, antenna violations 0.
- Global route after repair: 1,085 tracks over the adjusted capacity on 537 gcell edges, all
  with free tracks (release 2.1: 608 on 365). Located by region from the congestion report:
  release 2.1's were vertical in the 80 um west gap beside table 1 (y 1,100 to 1,400 um, 462
  tracks), carried by ``u_merge.merged_word`` going north to lanes 1 and 2; release 2.2's are
  mostly horizontal over lane 1's strip (y 1,300 to 1,500 um, 701 tracks), carried by the
  strip's own stage, ``table_din`` and ``table_q`` nets. The detailed router routed both with
  0 markers. Not removed.

Sign-off (runs so22_tile, so22_top)
-----------------------------------

- Tile: every check passes but ``rebuilt`` (the run started before the new views were
  committed; not run again). Setup +0.442 ns, hold +0.036 ns, IR 0.037%, 7.399 mW, latency 20,
  3.000 cycles a decision, mutants and coverage pass.
- Top: 28 checks pass (bench 16 items, gatesim 24, equivalence, crossings, mutants, coverage,
  drc, routing, IR 0.217%, power, goals, rebuilt). Failing:

  - ``slack``: hold at the fast corner, -0.017 ns on 3 of 11,261 endpoints in ``func`` and
    ``shift``, from ``cl_data[78]`` to ``u_in_stage.cl_word_q[67]``: the input stage's leaf
    (``clkbuf_leaf_74_clk``, 1.107 ns) arrives 0.15 ns after the reference register of the
    input budget (0.953 ns); the flow read +0.059 ns on the same path. Not yet mended; the
    next step is a scripted hold ECO on the routed top or the input-stage leaves pulled up
    further.
  - ``lvs`` and ``levels``: the tile's GDS was not judged by a passing run of its own (the
    tile run failed on ``rebuilt`` alone).
  - ``record``: the figures recorded for release 2.1 (cell area, excepted endpoints, power).
  - ``power_mw`` reads 29.31 mW because the tiles' power counts only from a passing tile run;
    with the tile run's 7.399 mW each it would be 58.90 mW, against the 59.01 mW bound. Not a
    signed-off figure.

- Setup slack +0.954 ns (top), clk pin 197.7 fF (release 2.1: 199.3 fF); insertion min/max
  slow 0.884/2.182 ns (release 2.1: 0.644/2.071). No SRAM branch taps the tree's first net
  any more (taps: lane 0 ``clknet_4_2_0_clk``, lane 1 ``clknet_3_1_0_clk``, lane 2
  ``clknet_4_1_0_clk``); the pin's capacitance is the ~1.4 mm of non-default-rule wire from
  the pin to the root buffer ``clkbuf_0_clk`` at (1,292, 924) um, which a buffer at the pin
  would remove. Not changed.

Own checks on this layout
-------------------------

- Capture check (64 patterns): tile 73 of 86 faults seen, top 125 of 126; every unseen fault
  is on the level's list (``CAPTURE ACCEPT PASS``). On release 2.1's netlists: 0 of 86 and 0
  of 126, fail.
- Cells: ``cell_kinds.py`` as above.
- Not run on this layout: scan shift, four-state reset, unit benches on netlists, EM, flat
  timing, the self-test power and IR run (its first attempt failed on the workload name, now
  fixed), the ECO drill's sign-off, the strict antenna deck, the release run.
