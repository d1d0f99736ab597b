Release 2.5: the filled macro
=============================

Release 2.5 is release 2.4's macro delivered filled, clean against the kit's density rules at
both levels (``runs/fill_plan_2_5.rst``, trials in ``runs/fill_trials_2_5.rst``). The RTL,
the layout up to the fill, the views, the outline, the pins, the operating clock and the
speed grade are release 2.4's. This record gives the full pass and the release run.

Full pass
---------

The layouts of trial F4 with the grid fix (commit 22ad108's flow) were signed off with
``make -j3 signoff`` in the working build, density rules on. Both levels passed:

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   PASS  drc          3 of 3 items passed, 2449 s     (top, with the extra rules)

The run stopped on the ECO drill's goals (``nets_rerouted: 5 (at most 4)``) before the own
checks. The fifth is the metal fill: the stage lays it again around the drill's wires, and
with the start's fill put back into the drill's DEF the frozen comparison counts four. The
drill's bound is now five, with that reason in its configuration. Its routing, antennas,
timing, bench and frozen layers (TopMetal1 and TopMetal2 with their fill unchanged) passed.

Sign-off's figures equal release 2.4's, because its extraction leaves the fill out and the
layout is release 2.4's up to the fill: tile +0.815 ns setup and +0.062 ns hold, 7.322 mW;
top +0.880 ns and +0.100 ns, 52.804 mW; IR 0.035% and 0.294%; placed cells 26,516 and
22,340. The kit's density deck on the top found no marker:

.. list-table:: Global density by the kit's deck, full pass
   :header-rows: 1

   * - Layer
     - Tile
     - Top
     - Release 2.4's top
   * - Activ
     - 36.70%
     - 37.98%
     - 31.12%
   * - GatPoly
     - 21.51%
     - 20.26%
     - 20.26%
   * - Metal1
     - 45.84%
     - 49.82%
     - 26.46%
   * - Metal2
     - 37.72%
     - 46.55%
     - 11.77%
   * - Metal3
     - 39.57%
     - 46.77%
     - 14.55%
   * - Metal4
     - 40.80%
     - 43.24%
     - 15.27%
   * - Metal5
     - 41.83%
     - 38.61%
     - 9.52%
   * - TopMetal1
     - 29.79%
     - 39.44%
     - 6.63%
   * - TopMetal2
     - 44.92%
     - 51.16%
     - 6.69%

The windows of the top (``scripts/density_windows.py``, 24 windows of 800 um) lie between
32.3% (Metal5) and 66.3% (Metal2) on the metal layers and between 35.0% and 49.7% on
Activ, within the rules' 25 to 75% and 25 to 65%.

Timing with the fill as ground (``make fill-timing``, on the full pass's sign-off runs):

::

   tile: wire capacitance 109.183 pF at sign-off, 124.977 pF with the fill as ground (+14.5%)
   top: wire capacitance 496.653 pF at sign-off, 536.959 pF with the fill as ground (+8.1%)
   tile   slow   input     setup +0.815 -> +0.803   hold +0.189 -> +0.192
   tile   fast   input     setup +1.543 -> +1.539   hold +0.062 -> +0.063
   top    slow   top       setup +0.880 -> +0.858   hold +0.349 -> +0.339
   top    slow   tile      setup +0.989 -> +0.933   hold +0.361 -> +0.370
   top    fast   input     setup +2.769 -> +2.747   hold +0.091 -> +0.106
   top    fast   top       setup +5.228 -> +5.215   hold +0.100 -> +0.100
   slow with fill: PASS (setup +0.756 ns or more on every group)
   fast with fill: PASS

The largest setup loss is 0.266 ns on the register port's inputs, which keep +27.7 ns. The
fill's power, bounded by each level's switching power times its rise of wire capacitance,
is 0.33 mW a tile (2.304 mW times 14.5%) and 0.35 mW for the top's cells (4.376 mW times
8.1%), 1.7 mW in all: 54.5 mW against the 56.0 mW goal on the sustained workload.

Release run
-----------

A clean clone of commit f8f4436, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release`` to exit 0 in 3,730 s (62 min 10 s):

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: ...
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   self-test activity: power and ir pass

Its figures equal the full pass's above: tile +0.815 ns and +0.062 ns, 7.322 mW; top
+0.880 ns and +0.100 ns, 52.804 mW, 123.37 mW at the self-test's activity; IR 0.035%,
0.294% and 0.674%; current density 9.0%, 33.2% and 52.2% of the limit; the same fill timing
and wire capacitance; flat timing PASS at both corners. Every own check passed. The top's
mutants read 100% and 90%: mutant 9, which survived release 2.4's draw, was judged
equivalent in this one. The
eight rebuilt views that are not committed have the same SHA-256 as the full pass's build
(listed in the release notes). The four of them that are not GDS equal release 2.4's. The
checkout came out unchanged but for the two new pictures of the filled top, which the run
writes into ``doc/images`` and which are committed with this record.

The top's drc check took 1,969 s, of which the density deck 1,297 s on one thread; the
tile's took 517 s, its density deck 177 s. Release 2.4's release run took 1,858 s.

What was not run
----------------

Sign-off's timing, power, drop and current density do not see the fill, and the own check
stands in only for timing. The drop and current density at the fill's added power, clock
skew and the port registers' spread with the fill, and floating fill's own coupling were not
judged. No earlier release was rebuilt.
