Three-lane first pass
=====================

The first layouts of ``tof3_tile`` and ``tof3_top`` with the outline of the "Three-lane
floorplan" record went through scan, the clock trees, routing and the GDS, and then
through the sign-off command in every mode, with flat timing still to come. The runs
were ``make signoff-tile`` and ``signoff run signoff/tof3_top.toml --out
build/signoff_top_full`` on the working tree over commit 61b39f2, before anything was
committed, so no views were committed and ``runs/signoff.csv`` held only the two-lane
rows.

The tile came out clean but for the two items that wait for a release: ``rebuilt``
(no committed views) and ``record`` (no three-lane rows)::

   figures: bench_latency_cycles=20 bench_latency_spread_cycles=0 bench_cycles_per_decision=3
     synth_cells=22895 die_area_um2=6.4869e+05 core_area_um2=6.389e+05 cell_area_um2=4.0409e+05
     wire_length_um=7.9983e+05 power_mw=7.9247 period_ns=8.316 setup_slack_ns=0.19116
     hold_slack_ns=0.069811 timed_endpoints=11902 exceptions=5 excepted_endpoints=0
   SIGNOFF FAIL tof3_tile (not signed off): 27 passed; failed: rebuilt, record

At the top every group that ran passed up to the layout checks: design, bench, size,
structure, crossings, equivalence, parasitics, macros, electrical, slack (42 items, both
corners, both modes), corners, coverage, exceptions, clocks, constraints, SDC, gate-level
simulation, routing, power, IR drop and mutants. ``rebuilt`` failed for want of
committed views, and ``lvs`` failed one item of 13 because the tile's own run, which
the top reads, had not passed::

   ERROR lvs          12 of 13 items passed, 758 s
           error inside/tof3_tile: nothing shows that this macro is clean: give its SPICE
           as netlist, or give its gds and sign that off first

We stopped the top's run during DRC, because the same placed-cell count showed that this
layout would be replaced: 22,771 placed cells against a bound of 21,370 (1.512 times
14,134 synthesized, the ratio of release 1.2). The fixes are in the "Three-lane
closure" record. Not run in this pass: DRC of the top, goals, record, faults, flat
timing, the scan shift and four-state checks on the netlists, and the ECO drill, whose
edits name release 1.2's nets and places and must be written again for this layout.
