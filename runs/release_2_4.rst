Release 2.4: the speed grade
============================

Release 2.4 is release 2.3's macro closed at a speed grade 10% above the operating clock,
setup met at 7.560 ns at the slow corner at both levels and in the flat run
(``runs/speed_plan_2_4.rst``). The RTL, the outline, the pins and the operating clock are
release 2.3's. The trials that led to the layouts are in ``runs/speed_trials_2_4.rst``.
This record gives the full pass and the release run.

Full pass
---------

Trial T3's layouts, with the views committed (commit d6f0b6b), were signed off with
``make -j3 signoff SIGNOFF_FLAGS=--record``. That first recording run failed the tile's
``goals`` check and stopped before the top:

::

   ERROR goals        1 of 2 items passed, 0 s
           error setup_slack_func_slow_ns: this run measured no figure setup_slack_func_slow_ns;
           it has ... setup_slack_func_slow_1p08V_125C_ns ...
   SIGNOFF FAIL tof3_tile (not signed off): 28 passed; failed: goals

Sign-off names a corner after the kit's Liberty file unless the configuration names it,
and the locked goal names the slow corner ``slow``. Both levels' configurations now list
the kit's three corners under the names ``slow``, ``typ`` and ``fast`` with their roles,
the same Liberty and the same RC (``signoff/corners.toml``, commit ab6a938). Probe runs of
``--only slack`` gave the same slack under both names (tile +0.815 ns, top +0.880 ns), and
flat timing now reads the parasitics by the new names. The second recording run, of
ab6a938, passed at both levels in 55 minutes, with a CI run of the same commit beside it
(837 s, exit 0). Its figures are those below, and it renewed ``runs/signoff.csv``.

The draw of mutants moved at the top although the RTL did not: top mutant 9, the first
stage of one copy of the core reset synchronizer stuck at 1, survives, since the vote
hides it. The reset-upset bench catches it, and its fault run joined ``make unit-faults``
(``runs/mutants.rst``). No violation needed the ECO stage. The ECO drill was written again
for the new top (``spare_inv_30`` and ``spare_inv_31`` at y = 933.66 um, net ``_03460_``).

.. list-table:: Sign-off of release 2.4's layouts
   :header-rows: 1

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
   * - ``setup_slack_func_slow_ns`` (goal +0.756 ns)
     - +0.815 ns (``vx_first`` into ``tile_in``)
     - +0.880 ns (the reduction, ``gather_slot`` to ``best_index``)
   * - Setup, shift, slow
     - +32.50 ns
     - +2.41 ns
   * - Hold, fast
     - +0.062 ns
     - +0.100 ns
   * - Power, sustained workload
     - 7.322 mW
     - 52.804 mW (tiles and SRAMs 34.72 mW)
   * - Power at the self-test's activity
     - n/a
     - 123.37 mW
   * - IR drop, sustained / self-test
     - 0.035%
     - 0.294% / 0.674%
   * - Current density, worst against limit
     - 9.0%
     - 33.2% / 52.2%
   * - Standard-cell area
     - 391,001 um2
     - 490,474 um2
   * - Placed cells, fill apart
     - 26,516 (bound 27,397)
     - 22,340 (bounds 23,303 and 23,284)
   * - Clock latency, skew (sign-off's figures)
     - 0.911 ns, 0.126 ns
     - 2.146 ns, 0.514 ns

The own checks on the same layouts: scan shift on every chain (tile 2,566 flops, top
3,762, 3,761, 3,761, 3,762 and 88), capture top 175 of 188 and tile 73 of 86 with the
unseen listed, the four-state reset check, the SRAM fault runs, the unit benches and their
fault runs, ``make formal-gates`` (core bounded and proved, lane memory settled, the
planted copy failing), the stricter antenna deck (31 rules, 0 markers), current density
at both activities, the cell counts and the floorplan checks, and flat timing with the
grade's bound:

::

   slow  tile              setup +0.989 ns 20284 endpoints, hold +0.361 ns 20284 endpoints
   slow  top               setup +0.880 ns 10509 endpoints, hold +0.349 ns 10505 endpoints
   slow  input             setup +1.612 ns 285 endpoints, hold +0.378 ns 285 endpoints
   slow  broadcast         setup +4.068 ns 936 endpoints, hold +0.868 ns 936 endpoints
   slow  gather            setup +5.483 ns 271 endpoints, hold +0.522 ns 271 endpoints
   slow PASS
   fast  input             setup +2.769 ns 285 endpoints, hold +0.091 ns 285 endpoints
   fast PASS

Release run
-----------

A clean clone of commit f33e639, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release`` to exit 0 in 1,858 s (30 min 58 s):

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: ...
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   self-test activity: power and ir pass

Its figures equal the recording run's above (tile +0.815 ns and +0.062 ns, 7.322 mW; top
+0.880 ns and +0.100 ns, 52.804 mW, 123.37 mW at the self-test's activity; flat timing
PASS at both corners with the grade's bound), and every own check passed. The eight
rebuilt views that are not committed have the same SHA-256 as the recording run's build
(``scripts/view_checksums.py``, listed in the release notes), and the checkout came out
unchanged.

What was not run
----------------

No earlier release was rebuilt for this one. The lock now holds release 2.4's limits, so
release 2.3's commit fails its lock check and its tile misses the grade; release 2.3's
figures in the README come from its own release run. The datasheet-level effect of dose
on the cells was not estimated, and the grade says nothing of it.
