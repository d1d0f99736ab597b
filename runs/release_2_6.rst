Release 2.6: the close-out of release 2.5's open items
======================================================

Release 2.6 is release 2.5's macro with the items that release 2.5 listed as reasoned but
not run either run or shown to stay open (``runs/closeout_plan_2_6.rst``, record
``runs/closeout_2_6.rst``). The RTL, netlists, layouts, pins, views, limits and bench are
release 2.5's. This record gives the release run of commit cfbe161 and the first release
run of commit 55e9774.

Release run
-----------

A clean clone of commit cfbe161 with an empty ``build/`` ran
``make -j3 signoff SIGNOFF_FLAGS=--release``, which exited 0 in 69 min 48 s (4,188 s),
against release 2.5's 62 min 10 s. A CI run of the same commit from another clean clone
(``.ci/run``, empty environment) went alongside it for its first 13 minutes and passed in
746 s.

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SRAM GATES PASS (6 seen, 6 equal of 12 faults)
   directed patterns 32, on target 32, off target 0
   CAPTURE ACCEPT PASS: 13 unseen faults, each on the list
   fill-clocks: PASS
   fill_miller: PASS
   FILL IR PASS
   lane_consumer_units xing: PASS (proof)
   lane_consumer_units regfile: PASS (proof)
   lane_consumer_units bridge: PASS (proof)
   lane_consumer consumer: PASS (proof)
   lane_consumer stuck1: PASS (proof)
   lane_consumer stuck1_consumer: PASS (proof)
   lane_consumer stuck1_bank_consumer: PASS (proof)
   lane_consumer stuck1_table_consumer: PASS (proof)
   lane_consumer_units bridge_fault: FAIL (proof)
   lane_consumer fault_read: FAIL (bounded 16 steps)
   lane_consumer stale_control: PASS (bounded 560 steps)
   lane_consumer fault_stale: FAIL (bounded 560 steps)

Sign-off's figures equal release 2.5's: tile +0.815 ns setup (``vx_first`` into
``u_in.g_lane[2].r2_q[3]``) and +0.062 ns hold, 7.322 mW, drop 0.035%; top +0.880 ns and
+0.100 ns, 52.80 mW, drop 0.294%, 123.4 mW and 0.674% at the self-test's activity. The
kit's density deck found no marker at either level. The flat and fill timing, the clock
figures with the fill, the drop at the fill's bound and the floating-fill estimate passed as
in the first release run below.

The consumer proofs took 0 to 15 s each (``build/formal/consumer``). Among the fault runs
``bridge_fault`` failed on ``one_access`` at step 47, ``fault_read`` on
``tbl_rdata_at_read`` at step 6, and ``fault_stale`` on ``table_mismatch_equal`` at step
532 after 868 s, while ``stale_control`` passed its 560 steps in 1,037 s. The top's capture
check, with its 32 directed patterns, took 469 s of simulation, and its list accepted the
six SRAM capture gates' stuck-at-1 faults as redundant by the proofs
``stuck1_bank_consumer`` and ``stuck1_table_consumer``. Every other bad-input run failed as
it must.

The mutant draw of this run caught 30 of 30 at the top (100%; top mutant 9 judged
equivalent, as in release 2.5's draw) and 18 of 20 control mutants (90%, mutants 92 and 98
surviving as before). The tile caught 29 of 30 (96.7%) and 18 of 20 (90%)
(``runs/mutants.rst``).

First release run
-----------------

A clean clone of commit 55e9774, before the formal check at the consumers proved, ran the
same command to exit 0 in 74 min 48 s (4,488 s), with a CI run alongside for its first 16
minutes that passed in 947 s. It gave SIGNOFF PASS at both levels and the same sign-off
figures, every own check of that commit passing, and view checksums equal to release 2.5's.

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SRAM GATES PASS (6 seen, 6 equal of 12 faults)
   directed patterns 32, on target 32, off target 0
   fill-clocks: PASS
   fill_miller: PASS
   FILL IR PASS

The flat and fill timing, the clock figures with the fill, the drop at the fill's bound and
the floating-fill estimate gave the figures of ``runs/closeout_2_6.rst`` to the picosecond
and the microvolt, and the top's capture check took 604 s of simulation. Its mutant draw
caught 29 of 30 at the top (96.7%; top mutant 9 survived, as in release 2.4's draw) and 18
of 20 control mutants (90%). ``make formal-gates-consumer`` was not in that commit's ``make
signoff``.

Checksums
---------

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit cfbe161. All eight equal release 2.5's and the
first release run's.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   ef4a780a15e0a35b6e02312cd9f78fcf8b6502ee68638286930d476f9508006a  build/handoff/tof3_top.gds
   d54d8bbcf7c5cdc01670eeb75c92928e778b86f4a185dd082e1e738fad2d6bd4  build/handoff/tof3_top.v
   37d56a9edef4ca8ad295c8b5cd986e5e4eb6eb50050517a7486be12053297e3e  build/handoff/tof3_top_physical.v
   20ede83856f6d95d58b366a654a37f2c3496f3480100385fb23fc0786abe8f63  build/handoff/tof3_top.spef

Not run
-------

``make formal-gates-strict`` fails, as before, and is not run by the release run.
``make capture-check-faults`` is not part of ``make signoff``; its run is in
``runs/closeout_2_6.rst``.
