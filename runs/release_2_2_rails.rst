Release 2.2, current density at the self-test's activity: rails off the ring
============================================================================

The release run of commit 33ee500 (``runs/release_2_2.rst``, section Earlier release run)
signed off both levels, but the project's current-density check on the currents of the
self-test activity's IR run (``signoff run signoff/tof3_top.selftest.toml --only power,ir``,
then ``scripts/check_em.py`` on its ``ir/VSS.current.csv`` and ``ir/VDD.current.csv``) failed
on one VSS Metal1 piece, (108.41, 1013.57) to (108.64, 1012.66) um, at 0.161 mA against its
0.160 mA limit (100.6%), with VDD's worst piece at 93.9%. That commit passed the step only by
listing the piece as a missed target. This record traces the current to its cause and gives
the change that removes the miss, and the sign-off runs and own checks of the changed layout.

Where the current comes from
----------------------------

Read from the same run's current files (release run of commit 33ee500):

- The pieces at the top of the check's list, on either net, lie on follow-pin rails within
  about 120 um of the west ring's supply sources, the nearest at (16.04, 1000) um.
- The grid script (``flow/top/pdn.tcl``) extends the follow-pin rails to the core ring
  (``-extend_to_core_ring``), and the grid generator joins each rail to the TopMetal1 ring by a
  stack of vias (Via1 to TopVia1, with Metal2 to Metal5 landing shapes) where the rail ends
  under the ring: VSS at x = 13.8 and 16.2 um, VDD at 9.04 um in the west, and at about 2,583
  and 2,590 um in the east.
- So each rail near the west sources is a path in parallel with the TopMetal1 and TopMetal2
  straps: current that the straps collect from the die's middle comes down a strap's stack onto
  the 0.44 um rail and runs along it into the ring's stack, beside the source. At the sustained
  workload that share stays below the limit (the same piece carried 0.044 mA); at the self-test
  activity, with the six SRAMs at their every-cycle access power (128.1 mW in all), it reaches
  the limit of the Metal1 pieces that the IR solver puts across a rail.

Attempts
--------

The trials took the stacks off in a copy of release 2.2's routed database and ran the IR
analysis on it set up as the self-test activity's run (same instance powers, sources and
solver settings), in a scratch folder that was not kept; the current-density check then read
their current files. They are not sign-off runs; the sign-off figures of the change are in the
next section.

1. Stacks on the ring taken off on every rail that also drops to a TopMetal1 strap (290 stacks
   a net, 1,740 shapes); the 228 stacks a net on rails that meet no strap (in the gaps beside
   the SRAMs and tiles) kept, since taking them off too left those rails unconnected (the
   analysis stopped with an unconnected-instance error). Worst piece VSS 50.6%, VDD 39.9% of
   the limit; IR drop 0.62% to 0.68% (VSS) and 0.63% to 0.69% (VDD). Check passes.
2. As 1, and also the rails' stacks at the straps with x below 120 um, to push the rails'
   share of the current farther from the sources: worst piece 66.6%, IR drop 0.77%. Worse
   than 1, not kept.
3. Trial 1 moved into the grid stage (``flow/top/pdn.tcl``), where the grid is built: the
   placement that follows changed (the grid's blockages differ), the top ended with 22,965
   placed cells against the 22,764 bound of 1.512 times the synthesized cells, and the flow's
   slow setup moved by +0.096 ns. Cell bound failed; not kept.

Change: trial 1 as a stage step on the routed layout. ``flow/top/rails.tcl``
(``rails_off_ring``) runs in the fill stage (``flow/top/fill.tcl``) on the routed and
antenna-fixed database, before the fillers: taking metal of the supply nets away changes
neither the placement nor the signal routing. It stops with an error when it finds no stack to
take off. The routed DEF before the step is the release run's, the placed cells stay 22,093,
and the flow's final timing is the release run's (slow setup +0.597 ns, fast hold +0.055 ns).
The extraction of the signal nets changes a little: 202 of the views' 541 pins lose 0.1 to
0.6 fF (slow corner), the coupling to the landing shapes taken off beside the ring, so the
top's three Liberty views and its SPEF change and the Liberty views are committed again; the
LEF, the constraints and the netlists do not change.

Sign-off of the changed layout
------------------------------

Runs on the working checkout's build of this change, commit 60b2610 (``make -j3 signoff
SIGNOFF_FLAGS=--record``, 26 minutes; without the release bars): ``build/signoff_tile_full``,
``build/signoff_top_full``, ``build/signoff_top_selftest`` and the own checks on the same
layouts. A first such run stopped at the top's ``rebuilt`` check (30 passed, failed:
rebuilt), since the committed Liberty views were still release 2.2's earlier ones; the views
were committed again from that build and the run repeated.

- Tile: unchanged by this change (its views' checksums equal the earlier release run's);
  SIGNOFF PASS, 29 checks (record written, not compared).
- Top: SIGNOFF PASS, 31 checks (record written, not compared): setup +0.777 ns (slow),
  hold +0.079 ns (fast), power 58.94 mW against the 59.01 mW goal, DRC and LVS pass, grid
  pass; static IR drop 0.314% on VDD and 0.315% on VSS (earlier release run: 0.300%).
- Self-test activity, power and IR only: 128.1 mW; IR drop 0.689% on VDD and 0.681% on VSS
  (earlier release run: 0.629% and 0.619%), within 2%.
- Current density (``scripts/check_em.py``): at the self-test's activity, pass, worst VSS
  piece 50.6% and VDD 39.9% of its limit (earlier release run: fail, 100.6% and 93.9%); top
  on the sustained workload, pass, VSS 35.5% and VDD 26.3% (earlier: 60.0%); tile pass,
  9.7%.
- Cell bounds: top 22,093 placed cells (bounds 22,704 and 22,764), tile 26,092 (26,306).
  Stricter antenna deck: 31 rules, 0 markers. The other own checks of ``make signoff``
  (scan shift, capture check, four-state reset, unit benches with the SRAM fault runs,
  ``make bist-cells``, flat timing, floorplan checks) passed.

So the miss is removed: ``tests/em_accepted_selftest.txt`` lists no piece, and any piece
over its limit fails the step. The IR drop at the self-test's activity grows by 0.06 points
and stays at about a third of the top's 2% share.

The release run of commit 092445c, which carries this change, gave the same figures with
the release bars (``runs/release_2_2.rst``).
