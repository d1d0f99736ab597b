Release 2.8: the register bridge's load checked against the core reset
=======================================================================

Release 2.8 is release 2.7's macro with the register bridge keeping a loaded word only if
the core reset is still high at the next ``clk`` edge, and the top laid out again from
release 2.7's netlist with that check edited in (``runs/bridge_keep_2_8.rst``). The tile is
release 2.7's. This record gives the release run of commit b11fe82.

Release run
-----------

A clean clone of commit b11fe82 with an empty ``build/`` ran ``make -j3 signoff
SIGNOFF_FLAGS=--release``, which exited 0 in 96 min 3 s (5,763 s). The machine had been
replaced since release 2.7, and the run went beside other runs on it: the record run and
then its last own checks until its 57th minute, a CI run of the same commit from another
clean clone for 16 minutes, a density script for 22 minutes, and a second release run of the
same commit from a third clone from its 61st minute on. Its time therefore does not compare
with release 2.7's 43 min 4 s. The CI run (``.ci/run``, empty environment) passed in 965 s.
The second release run, from its own clean clone, exited 0 in 87 min 17 s (5,237 s), beside
the first for its first 35 minutes, with SIGNOFF PASS at both levels, the same view
checksums and the same fill, clock, drop and bench reports.

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SRAM GATES PASS (6 seen, 6 equal of 12 faults)
   directed patterns 32, on target 32, off target 0
   CAPTURE ACCEPT PASS: 13 unseen faults, each on the list
   REG RESET TEAR PASS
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

The tile reads +0.815 ns setup and +0.062 ns hold and a drop of 0.035%, as in release 2.7,
and 6.995 mW against release 2.7's 7.322 mW. Its layout, bench and four view checksums
equal release 2.7's; the cause of the lower power figure was not traced, and the record
run on this machine and the one before it on the machine it replaced gave 6.995 mW too.
The top reads +0.975 ns setup (``u_reduce.gather_slot[14]`` into ``best_chi2[1][1]``) and
+0.093 ns hold (``g_lane[2].u_lane_mem.g_stage[6].time_q[3]`` into lane 1's ``bank_q[57]``
at the fast corner), 51.29 mW, drop 0.290%, and 121.6 mW and 0.665% at the self-test's
activity. The kit's density deck found no marker at either level. The record check matched
``runs/signoff.csv``, and the rebuilt views matched the committed ones. The view checksums
are in the release notes. The record run on this machine, of the same layout sources, and
the release run gave the same GDS of both levels byte for byte, and the same flow, flat,
fill, clock, drop and bench reports.

Own checks
----------

``make unit-reg-reset-tear`` ran 1,700 reads, 650 at each corner of the routed top's
delays and 400 at random delays, with the core reset falling from 10 ns before to 3 ns
after the loading edge. 131 of them loaded a torn word (29 slow, 14 fast, 88 random), and
every read returned the value before the reset (17) or after it (1,683). Its fault run,
on a copy of the bridge that keeps every load unchecked, returned 131 torn words and
failed. ``make unit-reg-reset-read`` passed with 1,763 reads, 1,602 of them with a core
reset, 1,388 old values and 375 reset values returned, none other, no copy within
8.316 ns of a change of the read data (the closest 124.950 ns before one), and none of its
4,521 acknowledges before the core's answer. Its fault run on release 2.6's reload failed
with 1,004 wrong words and 76 copies within a period of a change, and its second fault run,
top control mutant 102, failed with 1,198 acknowledges before the answer.

With the fill as ground the top group reads +0.955 ns setup and +0.100 ns hold, the tiles'
group +0.933 ns, and every group meets its bound. The port registers' spread with the fill
is 0.108 ns on ``clk`` and 0.018 ns on ``cfg_clk``. The latest ``clk`` arrival runs past the
views by 79, 48 and 35 ps (slow, typical, fast) and that of ``cfg_clk`` by 8 ps at the slow
corner, within the listed misses. At the fill's power bound (52.87 mW, 123.48 mW at the
self-test's activity) the drop is 0.319% and 0.767% at the top and 0.037% in the tile, and
the current density reaches 49.7% of the limit. Sign-off's currents reach 9.0% of the limit
in the tile, and 23.7% on the sustained workload and 43.9% at the self-test's activity at
the top. The scan chains shift with 3,763, 3,763, 3,763, 3,764 and 88 flops, and the
capture check sees 175 of 188 faults at the top and 73 of 86 in the tile, with the rest on
the list as before. The latency list holds 20 cycles on all 1,024 crossings. The ECO drill,
with its spares at their new places, passed its 14 groups and its planted fault was caught.
The stricter antenna deck ran 31 rules with no marker, and the SRAM self-test's 26 fault
runs passed.

The mutant draw caught 30 of 30 at the top (100%; top mutant 9 judged equivalent) and 17 of
20 control mutants (85%; 92, 98 and 102 surviving, each caught by a unit bench). The tile
caught 29 of 30 (96.7%) and 18 of 20 (90%) (``runs/mutants.rst``).

Density
-------

``scripts/density_windows.py`` on the top's GDS of the record run, which equals the release
run's byte for byte (the tile's GDS is release 2.7's):

::

   tof3_top: 2599.5 x 1999.6 um, 24 windows of 800 um
   layer      global_%   fill_% min_win_% max_win_%
   Activ         38.14     6.85    35.23    49.77
   GatPoly       20.18     0.00    10.52    23.86
   Metal1        49.72    23.05    46.49    55.37
   Metal2        47.69    36.32    39.83    66.27
   Metal3        47.14    32.84    36.28    65.99
   Metal4        43.45    27.71    34.04    55.90
   Metal5        38.91    29.07    33.17    41.96
   TopMetal1     39.42    32.79    32.14    51.21
   TopMetal2     51.16    44.47    49.13    53.04

Open
----

The items that stay open are listed in the README with their runs. The chief one: a table
write or scrub write-back that a core reset meets at its first ``clk`` edge is not
protected (``runs/bridge_keep_2_8.rst``).
