Release 2.7: the register bridge across a core reset
====================================================

Release 2.7 is release 2.6's macro with the register bridge mended, so that a register read
that meets a core reset returns one whole word, and the top laid out again
(``runs/bridge_read_2_7.rst``). The tile is release 2.6's. This record gives the release run
of commit 4cf1ab1.

Release run
-----------

A clean clone of commit 4cf1ab1 with an empty ``build/`` ran
``make -j3 signoff SIGNOFF_FLAGS=--release``, which exited 0 in 43 min 4 s (2,584 s),
against release 2.6's 69 min 48 s on the machine of that release. A CI run of the same
commit from another clean clone (``.ci/run``, empty environment) went alongside it for its
first 9 minutes and passed in 514 s.

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SRAM GATES PASS (6 seen, 6 equal of 12 faults)
   directed patterns 32, on target 32, off target 0
   CAPTURE ACCEPT PASS: 13 unseen faults, each on the list
   REG RESET READ PASS
   fill-clocks: PASS
   fill_miller: PASS
   FILL IR PASS
   lane_consumer_units xing: PASS (proof)
   lane_consumer_units regfile: PASS (proof)
   lane_consumer_units bridge: PASS (proof)
   lane_consumer_units bridge_answer: PASS (proof)
   lane_consumer consumer: PASS (proof)
   lane_consumer stuck1: PASS (proof)
   lane_consumer stuck1_consumer: PASS (proof)
   lane_consumer stuck1_bank_consumer: PASS (proof)
   lane_consumer stuck1_table_consumer: PASS (proof)
   lane_consumer_units bridge_fault: FAIL (proof)
   lane_consumer_units bridge_answer_fault: FAIL (proof)
   lane_consumer_units bridge_held_fault: FAIL (proof)
   lane_consumer fault_read: FAIL (bounded 16 steps)
   lane_consumer stale_control: PASS (bounded 560 steps)
   lane_consumer fault_stale: FAIL (bounded 560 steps)

The tile's sign-off figures equal release 2.6's: +0.815 ns setup, +0.062 ns hold, 7.322 mW,
drop 0.035%. The top reads +1.039 ns setup (``u_reduce.gather_slot[21]`` into
``best_index[1][2]``) and +0.076 ns hold (``g_lane[1].u_lane_mem.table_access[2]`` at the
fast corner), 52.40 mW, drop 0.294%, and 123.3 mW and 0.670% at the self-test's activity.
The kit's density deck found no marker at either level. The record check matched
``runs/signoff.csv``, renewed from the record run of the same layout (``runs/index.rst``),
and the rebuilt views matched the committed ones.

Own checks
----------

``make unit-reg-reset-read`` passed with 1,543 reads, 1,402 of them with a core reset, no
copy within 8.316 ns of a change of the read data (the closest change came 100.310 ns
before a copy) and every word the one due. Its fault run on release 2.6's reload failed
with 82 copies within a clk period of a change, the closest 0.142 ns, and 674 words other
than the one due. ``bridge_answer`` proved in 4 s; ``bridge_answer_fault`` failed on the
read data's steadiness at step 40 and ``bridge_held_fault`` on the held fields' at step
24. ``fault_stale`` failed at step 532 after 663 s and ``stale_control`` passed its 560
steps in 744 s.

With the fill as ground the top group reads +1.018 ns setup and +0.075 ns hold, the tiles'
group +0.933 ns, and every group meets its bound. The port registers' spread with the fill
is 0.154 ns on ``clk`` and 0.004 ns on ``cfg_clk``. The latest ``clk`` arrival runs past the
views by 69, 47 and 30 ps (slow, typical, fast), within the listed misses, and ``cfg_clk``
stays within its views. At the fill's power bound (54.05 mW, 125.17 mW at the self-test's
activity) the drop is 0.324% and 0.774% at the top and 0.038% in the tile, and the current
density reaches 47.5% of the limit. Sign-off's currents reach 24.0% of the limit on the
sustained workload and 43.4% at the self-test's activity. The scan chains shift with 3,762,
3,762, 3,762, 3,763 and 88 flops, and the capture check sees 175 of 188 faults at the top
and 73 of 86 in the tile, with the rest on the list as before. The ECO drill, written again
for the new top, passed its 14 groups and its planted fault was caught. The stricter
antenna deck ran 31 rules with no marker.

The mutant draw caught 30 of 30 at the top (100%; top mutant 9 judged equivalent) and 18 of
20 control mutants (90%, mutants 92 and 98 surviving as before). The tile caught 29 of 30
(96.7%) and 18 of 20 (90%) (``runs/mutants.rst``).

Checksums of the rebuilt views
------------------------------

``scripts/view_checksums.py`` after the run. The tile's four equal release 2.6's. The top's
four equal those of the record run's build, which was made in another folder from the same
sources::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   c0665dd716ca7bcbe13bb890a3b22fc25f0e68fde21dfa0347362f0ba81c71d1  build/handoff/tof3_top.gds
   341529e8f99082fa6c34a140565423f325fe0a3f007a3bd7b015a07fcf268b58  build/handoff/tof3_top.v
   3831753c439ff24e8625925b0b77c8ded66be001ccd7544e2d17040ee65fe0dc  build/handoff/tof3_top_physical.v
   8500bdcebdd32456da39bbfa077f3074d5f3a2904fb3c8bd426dea8f25768413  build/handoff/tof3_top.spef

Not run or not met
------------------

The bridge's proofs keep ``clk`` running and ``cfg_clk`` at least two ``clk`` edges apart,
and fail with ``cfg_clk`` as fast as ``clk``. The top's global route ends 1,139 tracks over
capacity, within release 2.2's bound of 1,256 but against 292 in release 2.6, and its cell
area is 5.6% larger, both from the placement's repair of the new netlist. The other open
items are release 2.6's and are listed in the README.
