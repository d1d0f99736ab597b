Release 2.9: table accesses that a core reset meets made whole or dropped
=========================================================================

Release 2.9 is release 2.8's macro with every table access that the core reset's clear meets
made whole or dropped: the register file stages a table command in flops without reset, the
crossing control marks the register port's phase from a flop without reset, and each lane
writes its table from a register of its own (``runs/table_keep_2_9.rst``). The top is laid
out again; the tile is release 2.8's. This record gives the release run of commit 417c0b2.

Release run
-----------

A clean clone of commit 417c0b2 with an empty ``build/`` (a link to an empty folder outside the clone) ran ``make -j3 signoff
SIGNOFF_FLAGS=--release``, which exited 0 in 86 min 53 s (5,213 s). It ran beside the last own checks of the record
run and a density script for its first 14 minutes, and alone after them. The top's GDS
equals the record run's byte for byte.

::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SRAM GATES PASS (6 seen, 6 equal of 12 faults)
   directed patterns 32, on target 32, off target 0
   CAPTURE ACCEPT PASS: 14 unseen faults, each on the list
   LANE RESET TEAR PASS: 2608 fall times, 1353 accesses made whole, 2559 dropped, 0 wrong
   lane-reset-spread: PASS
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
   lane_consumer_units xing_fault: FAIL (proof)
   lane_consumer_units regfile_fault: FAIL (proof)
   lane_consumer_units bridge_fault: FAIL (proof)
   lane_consumer_units bridge_answer_fault: FAIL (proof)
   lane_consumer_units bridge_held_fault: FAIL (proof)
   lane_consumer fault_read: FAIL (bounded 16 steps)
   lane_consumer fault_writeback: FAIL (bounded 12 steps)
   lane_consumer stale_control: PASS (bounded 560 steps)
   lane_consumer fault_stale: FAIL (bounded 560 steps)

The tile reads +0.815 ns setup and +0.062 ns hold, 6.995 mW and a drop of 0.035%, as in
release 2.8, and its four view checksums equal release 2.8's. The top reads +0.918 ns setup
(``u_reduce.gather_slot[21]`` into ``best_chi2[1][3]``) and +0.076 ns hold
(``g_lane[1].u_lane_mem.g_stage[6].zpnt_q[3]`` into the scan input of lane 1's
``photon_tcl[5]`` at the fast corner), 51.78 mW, drop 0.288%, and 121.5 mW and 0.667% at the
self-test's activity. The kit's density deck found no marker at either level. The record
check matched ``runs/signoff.csv``, and the rebuilt views matched the committed ones. The
view checksums are in the release notes.

Own checks
----------

``make unit-lane-reset-tear`` swept 2,608 falls of the core reset across the edges that form
a read back, a write, a raw write and a scrub write-back, at the routed delays of release
2.8 at both corners and at random ones, and found no table word other than its old one or
the whole word named; 1,353 accesses were made whole and 2,559 dropped. Its fault run on
release 2.8's register file, crossing control and lane memory found 381 wrong words, word B
written over word A in the read back among them. ``make lane-reset-spread`` timed the core
reset's clear at the 368 flops and gate enables that form a table access: a spread of
6.059 ns at the slow corner and 2.410 ns at the fast corner against 7.316 ns, and its fault
run failed at both corners. The bridge's tear bench and read bench and their fault runs gave
release 2.8's results.

With the fill as ground the top group reads +0.895 ns setup and +0.080 ns hold, the tiles'
group +0.933 ns and the tile input group +1.741 ns, and every group meets its bound. The
port registers' spread with the fill is 0.098 ns on ``clk`` and 0.014 ns on ``cfg_clk``. The
latest ``clk`` arrival runs past the views by 32, 24 and 18 ps (slow, typical, fast) and that
of ``cfg_clk`` by 9, 1 and 2 ps, within the listed misses. At the fill's power bound
(53.42 mW, 123.43 mW at the self-test's activity) the drop is 0.317% and 0.770% at the top
and 0.037% in the tile, and the current density reaches 48.1% of the limit. Sign-off's
currents reach 9.0% of the limit in the tile, and 27.7% on the sustained workload and 44.7%
at the self-test's activity at the top. The scan chains shift with 3,797, 3,796, 3,796, 3,797
and 88 flops, and the capture check sees 176 of 190 faults at the top and 73 of 86 in the
tile, with the rest on the list, the register file's new stage gate stuck at 0 among them.
The latency list holds 20 cycles on all 1,024 crossings. The ECO drill, with its spares at
their new places, passed its 14 groups and its planted fault was caught. The stricter
antenna deck ran 31 rules with no marker, and the SRAM self-test's 26 fault runs passed.

The mutant draw caught 30 of 30 at the top (100%) and 17 of 20 control mutants (85%; 92, 98
and 101 surviving, each caught by a unit bench). The tile caught 29 of 30 (96.7%) and 18 of 20 (90%), with
27, 92 and 97 surviving as in release 2.8 (``runs/mutants.rst``).

Density
-------

``scripts/density_windows.py`` on the top's GDS of the record run (the tile's GDS is release
2.8's):

::

   tof3_top: 2599.5 x 1999.6 um, 24 windows of 800 um
   layer      global_%   fill_% min_win_% max_win_%
   Activ         38.00     6.85    34.95    49.70
   GatPoly       20.20     0.00    10.55    23.91
   Metal1        49.76    23.23    46.51    55.37
   Metal2        47.08    35.58    39.52    66.31
   Metal3        46.97    32.57    35.67    66.23
   Metal4        43.18    27.65    33.62    55.90
   Metal5        38.69    28.98    32.81    41.96
   TopMetal1     39.24    32.61    32.31    51.14
   TopMetal2     51.16    44.47    49.13    53.04

Open
----

The README lists what stays open, each item with its run.
