Release 2.3: power recovery of the top
======================================

Release 2.3 is release 2.2's macro with six groups of the top's registers behind clock
gates (plan rows PW1 to PW4 of ``runs/power_plan_2_3.rst``), so that registers that loaded
in every cycle now load only when their value is read. The tile, the outline, the pins and
the traffic function are release 2.2's. This record gives the trials after the plan, the
full pass and its sign-off.

Trials
------

Each trial ran the flow of both levels to the routed layouts in a separate checkout, then
``signoff run --only power`` of each level (P1 and P2) or the flow's final reports (P3, P4).

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Trial
     - Change
     - Result
   * - P1
     - PW1 to PW5 (the tile's running best and output flops gated too); run before the
       review of the plan
     - tile 6.532 mW, top cells 17.83 mW, macro 49.39 mW; tile 26,302 placed cells, 4
       under its bound (clock tree 658 to 1,118 cells)
   * - P2
     - PW1 to PW4 only, after review row PR1; tile back to release 2.2's RTL
     - tile 7.399 mW with release 2.2's layout (the same DEF), top cells 17.80 mW, macro
       52.83 mW; top 22,239 placed cells; flow slow setup +0.373 ns, fast hold +0.048 ns
   * - P3
     - P2 with the cut resistances read right (``runs/clock_correlation_2_3.rst``) in the
       estimates as well as the extraction, and the input ports' 0.1 ns hold margin removed
     - global-route estimates read hold -0.372 ns (TNS -50.8 ns) where the tree stage read
       +0.050 ns; 1,017 more hold buffers; 23,290 placed cells, over the bound of 22,704
   * - P4
     - P2 with the corrected cut resistances in the routed extraction only, the estimates
       as before and the margin kept
     - 22,193 placed cells; flow slow setup +0.798 ns, fast hold +0.026 ns, now read
       with sign-off's via resistance; the full pass below

The first P1 mutant run caught only 12 of 20 control mutants, because the reduction's
side pipe, an unpacked array written behind nine clocks, was kept by the mutant prover's
synthesis as a memory it could not model (``runs/mutants.rst``). The side pipe became one
packed vector, with the same registers and gates.

Full pass
---------

Trial P4's layouts were signed off with ``--record`` in the working checkout (run
``release_2_3_record``, commit 1aaf2b2 with the views committed) and the own checks were
run on them. The tile's layout is release 2.2's DEF; only its timing views changed. The
first recording run failed the tile's ``rebuilt`` check, because the tile's views had not
yet been written again with the corrected via resistance, and stopped before the top; the
views were committed and the run repeated. The ECO drill then failed on its spare's
place (``spare_inv_30`` now at 1323.84 um, not 1323.36 um) and was written again for this
top. No violation needed the ECO stage.

.. list-table:: Top cells by unit, sign-off power check (mW)
   :header-rows: 1

   * - Unit
     - Release 2.2 (run r22)
     - Release 2.3
   * - Clock network
     - 7.54
     - 5.70
   * - Lane strips
     - 3.62
     - 1.92
   * - Register port
     - 3.28
     - 3.27
   * - Input section
     - 2.16
     - 2.15
   * - Reduction
     - 2.13
     - 0.36
   * - Schedule
     - 2.05
     - 1.10
   * - Output stage
     - 0.61
     - 0.61
   * - Broadcast register
     - 0.41
     - 0.41
   * - Self-test controller
     - 0.35
     - 0.35
   * - Unnamed cells
     - 1.72
     - 1.69
   * - Top cells
     - 23.91
     - 17.58

With the tiles (4 x 7.399 mW) and the SRAMs (5.434 mW) the macro draws 52.61 mW, 5.3 mW
under the goal of 56.0 mW and 6.33 mW under release 2.2.

.. list-table:: Sign-off and own checks, run release_2_3_record
   :header-rows: 1

   * - Check
     - Release 2.3
     - Release 2.2
   * - Sign-off, tile / top
     - SIGNOFF PASS (29 and 31 checks, record not compared)
     - SIGNOFF PASS
   * - Setup, slow corner
     - tile +0.442, top +0.908 ns
     - +0.442, +0.777 ns
   * - Hold, fast corner
     - tile +0.036, top +0.067 ns
     - +0.036, +0.079 ns
   * - IR drop, sustained workload
     - top 0.287% (VDD), 0.274% (VSS)
     - 0.315%
   * - Power at the self-test's activity, IR drop
     - 123.4 mW, 0.670%
     - 128.1 mW, 0.689%
   * - Current density
     - pass: top worst 27.9% on the sustained workload, 54.8% at the self-test's activity; tile 9.7%
     - 35.5% and 50.6%
   * - Placed cells, top / tile
     - 22,193 (bound 22,704) / 26,092
     - 22,093 / 26,092
   * - Global route over adjusted capacity
     - 918 tracks on 718 edges
     - 1,256 on 757
   * - Scan shift
     - chains of 3,762, 3,761, 3,761, 3,762 and 88 flops, tile 2,566: pass
     - 3,760 and 88
   * - Capture check
     - top 175 of 188 seen, 13 listed (12 of the SRAM capture gates); tile 73 of 86, 13 listed
     - top 125 of 126, tile 73 of 86
   * - Mutants, top / tile
     - 100% and 90% / 96.7% and 90%
     - the same
   * - Bounded equivalence (``make formal-gates``)
     - core bounded to 26 steps and proved by k-induction; lane memory settled, 20
       steps; fault copy fails
     - n/a
   * - Clock gate benches (``make unit-gates``, ``make unit-gates-fault``)
     - pass; 16 patched enables caught
     - n/a
   * - Flat timing
     - met at both corners, least setup +0.442 ns (tile group), least hold +0.067 ns (top group, fast)
     - met
   * - ECO drill
     - 14 groups, planted fault caught
     - the same

The global route fell from 1,256 to 918 tracks over the adjusted capacity. The change
moved no wires of lane 1's strip on purpose, and the fall was not traced.

Release run
-----------

The first release run, of commit 02d2f6e in a clean checkout beside a CI run of the same
commit, ended without a verdict on two own checks: the top's capture run passed its
900 s limit (467 s in release 2.2's run on an idle machine) and two bounded equivalence
tasks passed 540 s, so both limits were raised (commit 67db899). The CI run passed in
922 s.

Commit 67db899, cloned into a clean checkout, ran ``make -j3 signoff
SIGNOFF_FLAGS=--release`` to exit 0 in 2,197 s (36 min 37 s):

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   figures: ... power_mw=52.609 ... setup_slack_ns=0.90803 hold_slack_ns=0.066908 ...
   core bmc: PASS   core prove: PASS   lane_mem settled: PASS   core fault: FAIL (required)
   SCAN SHIFT PASS (5 chains, 26382 cycles of 40 ns)
   CAPTURE ACCEPT PASS: 13 unseen faults, each on the list
   RESET X PASS (control outputs known from cycle 0, 464 cycles after release)
   EM CHECK PASS (top worst 27.9% sustained, 54.8% at the self-test's activity)
   31 rules run, 0 markers

Its figures equal the recording run's above, the self-test's activity gave 123.4 mW and
0.670% IR drop, flat timing passed at both corners, and ``scripts/view_checksums.py``
gave the same eight checksums as the working build (release notes, release 2.3).

Not run or not met
------------------

``make formal-gates-strict`` fails: from any power-up state the lane memory's
``tbl_rdata`` and mismatch flags differ from release 2.2's at the first edge, because the
gated capture registers keep their own power-up value until the first read. That this
stays inside the macro is reasoned, not proved. The flow's estimates keep the platform's
via resistance above Via1 and the input ports' 0.1 ns hold margin (trial P3). The SRAM
capture gates' twelve stuck-at faults are listed, not seen, by the capture check.
