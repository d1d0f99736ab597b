Release 2.2, closure pass (not yet a release run)
=================================================

The layouts of release 2.2 after the first full pass (``runs/release_2_2_first_pass.rst``)
left the top 17 ps short of hold on three input endpoints. This record gives the two layout
changes made since, each at its cause, and the sign-off runs and own checks of the resulting
layouts (commits 912cde5 and 1a54273; the tile's layout is the first pass's, unchanged). The
runs: ``signoff run signoff/tof3_tile.toml`` (``build/signoff_tile_full``, and again with
``--record`` in ``build/signoff_tile_record``), ``signoff run signoff/tof3_top.toml --record``
(``build/signoff_top_full``) and ``signoff run signoff/tof3_top.selftest.toml --only power,ir``
(``build/signoff_top_selftest``), none with the release bars.

Hold at the top's input ports
-----------------------------

Sign-off read -0.017 ns on ``cl_data[78]`` to ``u_in_stage.cl_word_q[67]`` where the flow's
final report read +0.059 ns. Both reports of the same path, at the fast corner, side by side:
the input budget counts from a reference register (sign-off's ``table_q[52]`` of lane 1 at
0.953 ns, the flow's ``bank_din[31]`` of lane 0 at 0.931 ns), and the capturing leaf of the
input stage arrives at 1.107 ns in sign-off against 1.010 ns in the flow. Every stage of that
branch reads slower in sign-off's extraction than in the flow's (``clkbuf_4_2_0_clk`` 0.155
against 0.118 ns), and since the reference register sits in another branch, the difference
does not cancel on the ports, as it does between registers of one branch. Fix: the flow's
constraints set the clk input ports' minimum delay to -0.1 ns, so the flow repairs them to
0.1 ns more hold than sign-off asks; their setup budget leaves several nanoseconds
(``constraints/tof3_top.flow.sdc``). Result: sign-off hold +0.079 ns at the top, fast corner,
in ``func`` and ``shift``.

The clk pin
-----------

The views gave the ``clk`` pin 198.2 fF (slow). The pin's net ran about 1.4 mm of
non-default-rule wire from the south edge up the gap between tiles 2 and 3 and along the spine
to the tree's root buffer at (1292, 924) um; no SRAM branch taps it. Fix: the tree stage puts
one buffer beside the pin and hangs the root on it (``buffer_clock_pin`` in
``flow/top/trees.tcl``). A ``sg13g2_buf_16`` is 12 um wide and the gap's rows 11.52 um, so the
legalizer moved it 750 um west and the pin read 81.6 fF; a ``sg13g2_buf_8`` fits beside the pin.
Result: 10.9, 11.1 and 11.5 fF at the slow, typical and fast corners; the insertion delays grow
by the buffer (slow 1.096 and 2.433 ns against 0.870 and 2.179 ns before the change, 0.644 and
2.071 ns for release 2.1). The two layouts of this change, one in a trial folder and one in the
working folder, gave the same DEF.

Sign-off
--------

- Tile: SIGNOFF PASS, 30 checks (not applicable: frozen, macros, levels, faults), and 29 in
  the run with ``--record`` (record not compared). Setup
  +0.442 ns, hold +0.036 ns, IR 0.037%, 7.399 mW, 26,092 placed cells of 22,807 synthesized,
  mutants 96.7% / 90% by the design's own bench.
- Top: SIGNOFF PASS, 31 checks (record renewed by the run, so not compared). Setup +0.777 ns
  (slow, func), hold +0.079 ns (fast), IR 0.300%, DRC 0 in 1,712 s, 22,093 placed cells of
  15,056 synthesized, 4,864 registers, mutants 100% / 90% (control survivors 92 and 98),
  latency 20 cycles on all 1,024 crossings, 3.000 cycles a decision. Power 58.94 mW on the
  sustained workload against the 59.01 mW goal (2% above release 2.1's corrected 57.855 mW):
  tiles 29.59, registers 14.64, clock network 7.54, SRAMs 5.43, repair buffers 1.02,
  combinational logic 0.42, spares 0.21, port buffers 0.07 mW (``scripts/power_groups.py``).
- Self-test activity (``tof3_top.selftest.toml``, power and ir only): 128.1 mW, of which the
  SRAMs 67.98 mW (each counted at its every-cycle access power with the power check's own
  share on top); IR drop 0.629% on VDD and 0.619% on VSS, within 2%.

Own checks on the same layouts
------------------------------

- Scan shift: tile chain of 2,566 flops; top chains 0 to 3 of 3,760 (1,194 top flops then the
  tile's 2,566) and chain 4 of 88; a one and a zero walked through every chain.
- Capture check: top 125 of 126 faults seen (unseen: ``u_merge.u_top_gate.u_cell`` stuck at 1,
  listed); tile 73 of 86 (13 listed); 8 faults also run alone, no verdict disagrees.
- Four-state reset, unit benches (the 26 SRAM fault runs among them) and their fault runs,
  floorplan checks of both levels, ``make bist-cells`` (221 and 192 cells), cell bounds,
  OpenROAD's antenna check (0) and the stricter deck (31 rules, 0 markers, 25 minutes), flat
  timing at both corners: pass.
- Current density: tile and top on the sustained workload pass (top worst 60.0% of the limit,
  a Metal1 piece near the east edge). At the self-test's activity the top fails on one VSS
  Metal1 piece, (108.41, 1013.57) to (108.64, 1012.66) um, 0.161 mA against 0.160 mA. The IR
  run's mesh puts it diagonally across the 0.44 um follow-pin rail at y = 1013.04 um, in no
  single shape, and the check takes such a piece at Metal1's minimum width of 0.16 um; the
  rail's width would give 37% of the limit. On the sustained workload the same piece carries
  0.044 mA. Along the rail the IR run carries 0.15 to 0.18 mA between x = 75 and
  126 um (41% of the rail's limit at most); where that current comes from was not traced and no layout change
  was tried. The piece is listed with this reason in ``tests/em_accepted_selftest.txt``, which
  ``scripts/em_accept.py`` requires of every piece over its limit; the target is missed.
  (Traced afterwards to the rails' stacks on the supply ring and removed by taking them off:
  ``runs/release_2_2_rails.rst``.)
- ECO drill (``make eco-signoff ECO=spare_pair``, 10 minutes): the 14 groups that the drill's
  sign-off runs all pass (SIGNOFF PARTIAL, since the others are not run), ``frozen`` among
  them, and its planted fault is caught (``faults``).

Global route
------------

The final global route ends with 1,256 tracks over the adjusted capacity on 757 gcell edges, 29
of them short of tracks (release 2.1: 608). Summing the congestion report's entries by region
of the floorplan: 906 of 1,512 horizontal over lane 1's strip (y 1,352 to 1,444 um), 226
vertical in the west gap beside the column, 166 horizontal over the input section and 108 over
lane 2's strip. The nets over lane 1's strip are mostly its own stage words
(``g_stage[4]``, ``g_stage[5]``: ``time_q``, ``zpnt_q``), which run the strip's length, lane
2's results on their way to the spine, repair buffers' nets and one clock leaf. The detailed
router routed it with 0 markers. Not removed.
