Lane memory: a table access that the core reset tears
=====================================================

Release 2.8's lane memory formed each table SRAM access at a ``clk`` edge from flops that
the core reset clears asynchronously: ``access_pending``, the crossing control's phase
copies behind ``table_access_slot``, the register file's ``tbl_op``, ``tbl_addr`` and
``tbl_wdata``, the scrub address and the scrub's cancel flag. The SRAM-facing flops
(``table_men``, ``table_wen``, ``table_ren``, ``table_addr`` and ``table_din`` behind
``u_table_gate``) have no reset and load at every edge. The fall of the reset reaches
their inputs along different paths at different times, so the access formed at the first
edge after the fall could mix cleared and uncleared values. ``tbl_op`` resets to a write,
so a read back could become a write of the staged word to the address read, and a write
or a scrub write-back could go to a partly cleared address with a partly cleared word.
The lane memory and the register file were unchanged since release 2.7, so release 2.7
had the same fault. Release 2.8 named it as open and asked software to load the tables
again after such a reset; that is no answer for data that a reset replaces silently.

Fix
---

A table write now takes its operation, address and word only from flops that the reset
cannot change at the edge that forms it, so the flags that the reset clears can only drop
the whole access.

- The register file stages a command's operation, address and word in flops without
  reset (``tbl_op``, ``tbl_addr``, ``tbl_wdata`` behind ``u_stage_gate``), loaded when
  the command starts and held until the next one. Its own record of the operation, for
  the read-back register's gate, keeps its reset as ``table_op``.
- The crossing control gives ``port_phase``, a flop without reset that is 1 in each cycle
  whose phase copies hold 2, so in every register-port slot and in no scrub slot. The
  lanes gate the register port's access with it and the scrub's with its inverse.
- Each lane loads a write register (``table_write_addr`` and ``table_din``) through
  ``u_table_gate`` in every cycle in which a write can be formed: in the port phase while
  ``pending_copy`` (``access_pending`` again, without reset) is set, outside it when the
  capture register holds a single-bit error. In the port phase it takes the staged
  command, outside it the corrected word and ``scrub_word_addr``, a copy without reset of
  the address of the scrub read in flight.
- The table's address pin takes ``table_write_addr`` whenever ``table_wen`` is set, and
  ``table_addr`` otherwise. The SRAM writes on ``men`` and ``wen``, so a write always goes
  to the write register's address with its word.
- The scrub's cancel flag became ``scrub_intact``, of the opposite sense, so that its
  reset value stops a write-back.

In normal operation the SRAM makes the same reads and writes in the same cycles as
release 2.8. ``table_din`` now also loads in cycles without a write, and the address pin
differs from ``table_addr`` only while ``table_wen`` is set. The latency of 20 cycles, the
schedule and the scrub's pace are unchanged.

The argument holds for each destination flop on its own. At the edge E where the clear
arrives, each flag that the reset clears is seen before or after its clear, independently
on each path. ``table_wen`` can load 1 only from the register port's term, which needs
``port_phase`` and a staged write, or from the write-back's term, which needs the inverse
of ``port_phase`` and a single-bit error in ``table_q``. Both choices, and everything the
write register loads, come from flops without reset that were loaded before E, so the
write register holds that write's address and word. A read command stages a read, so it
cannot become a write. At the next edge every flag reads cleared and nothing more is
formed. This rests on every clear reaching these flops within one ``clk`` period of the
others; no sign-off check names that bound.

Other flops without reset
-------------------------

We listed the flops under ``tof3_top`` with Yosys (``read_slang``, ``proc``, ``memory``;
the clock gate and the SRAM macros as black boxes): on ``clk`` and its gated clocks 779
flop cells without a clear (12,172 bits) and 434 with one, 426 of them on the core reset.
The D and enable cones and the users of each group without a clear were read by hand,
under the same one-period bound.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Flops without reset
     - Why no wrong data comes of a load at E
   * - ``reg_bridge``, core side
     - ``loaded``, ``loaded_last``, ``core_running``, ``kept``, ``answered``, ``read_data``
     - A load at E is never kept, because ``core_running`` samples 0 at the next edge.
   * - ``reg_file``
     - ``tbl_op``, ``tbl_addr``, ``tbl_wdata``
     - They can reload torn at E, but ``tbl_req`` is cleared, and only a new command lets a
       lane use them, which loads them again.
   * - ``xing_ctrl``
     - ``port_phase``
     - Its value at E was loaded before E; it reloads every cycle.
   * - ``lane_mem``
     - ``pending_copy``, ``scrub_word_addr``
     - Loaded before E for a write at E; after E a write-back needs a new scrub read,
       which loads ``scrub_word_addr`` again.
   * - ``lane_mem``
     - ``table_men``, ``table_wen``, ``table_ren``, ``table_addr``, write register
     - A write is whole or dropped (above). A torn read address only loads ``table_q``,
       which no consumer takes until a read after the release loads it again.
   * - ``lane_mem``
     - ``bank_men``, ``bank_wen``, ``bank_ren``, ``bank_addr``, ``bank_din``
     - A bank write at E can tear, but the reset marks every crossing not written, and an
       entry is read only after a new whole write.
   * - ``lane_mem``
     - ``bank_q``, ``table_q``, the read pipeline's data, geometry and photon registers
     - Each is taken only under a valid bit with reset, set only by a read after the
       release.
   * - ``merge``, ``bcast``, ``tile_in``, ``evaluator``, ``reduce``
     - data registers of the pipelines
     - The same: data behind valid bits with reset.
   * - ``tile_in``
     - ``weight_t``, ``weight_z``, ``shift``
     - Reloaded with the reset values at the next edge, before any use.
   * - ``mbist``
     - ``read_addr``, ``read_step``
     - Reloaded within three edges, before any read after the release.

One case remains in which a table word can take a mix. A self-test write formed at E
takes its enables from the controller's flops, which have the reset, and its address and
polarity through flops that the reset clears. It can write a mix of the test's two words
at an address that mixes the one written with another. The interface says that the
tables are undefined after a test, finished or cut short, until software loads them
again, and now names this word too. Two whole writes can also get through at E that the
schedule would have held back: a command write or write-back whose slot a lookup had
taken, and a write-back found just before a self-test's start. Both write the word asked
for to the address named.

Tests
-----

``make unit-lane-reset-tear`` runs the register file, the crossing control and the three
lanes with the kit's SRAM models. Each unit gets its own copy of the core reset, and
inside each lane ``access_pending``, the lookup flags, ``table_access``, ``table_scrub``,
the scrub address and ``scrub_intact`` clear at times of their own (forced to their reset
values, released when the reset rises). The delays are the routed top's of release 2.8
at the slow corner (the clear reaches ``table_wen`` through ``tbl_op[1]`` after 6.04 to
6.62 ns and through ``access_pending`` after 7.00 to 7.64 ns, ``table_men`` after 7.71 to
8.02 ns), a fast set and random ones from 0 to 8 ns. Each of a read back, a write, a raw
write and a scrub write-back is swept across the edge that forms it in 20 ps steps, and
after each reset every table word must hold its value or the whole word that its command
or write-back named. ``make unit-lane-reset-tear-fault`` runs the same bench on release
2.8's register file, crossing control and lane memory, taken from commit b11fe82.

.. list-table:: Bench runs (``build/unit``, seed 28117)
   :header-rows: 1

   * - Units
     - Fall times
     - Accesses made whole
     - Dropped
     - Wrong
     - Result
   * - current
     - 2,608
     - 1,353
     - 2,559
     - 0
     - LANE RESET TEAR PASS
   * - release 2.8
     - 2,608
     - 1,037
     - 2,494
     - 381
     - LANE RESET TEAR FAIL

Release 2.8 wrote word B over word A in the read back (lane 1 entry 0x0a5 holds
0x815b868ed090de4c, word B, expected 0xe2092ce32b5a4adc), and a read back also became a
write of 0 to entry 0. The bench does not model a clear reaching two destination flops of
one source at different times, bit-by-bit clears within a register, lookups or the
self-test.

The unit benches, their fault runs and the four-state reset benches pass on the RTL as
before. The fault of ``unit-sram-reset-fault`` now gives both flops behind the table's
address pin an asynchronous reset, so that it still reaches writes; it fails as on
release 2.8 (1,996 errors, 80 table mismatches).

Layout
------

The top is synthesized with release 2.7's bridge and edited to the current one, as in
release 2.8. The lane change changed the base netlist, so the edit's fixed net names no
longer matched; ``flow/top/bridge_edit.py`` now finds its anchors from the bridge's named
flops and still stops on any other shape (commit 602a7c0). The layouts below were made in
development builds of the working tree at each step, with the flow's own figures and, where
named, those of ``signoff run --only timing`` and ``make fill-timing`` on the same layout.

.. list-table:: The top at each step (slow setup, fast hold, ns)
   :header-rows: 1

   * - Layout
     - Worst setup path
     - Flow final setup / hold
     - Sign-off setup / hold
     - With the fill as ground
   * - whole top synthesized with the current bridge
     - core reset synchronizer to ``u_tile3/rst_n``
     - +0.65 / +0.03
     - not run
     - not run
   * - base netlist and edit, release 2.8's flow
     - core reset synchronizer to ``u_tile0/rst_n``
     - +0.76 / +0.05
     - +0.787 / +0.080
     - tile input group +0.703, under the grade
   * - tiles' reset pins on the tree's top level
     - lane 1 ``bank_q[61]`` to ``scrub_addr[8]``, a 0.65 ns delay cell at its D input
     - +0.53 / +0.04
     - +0.651 / +0.084
     - not run
   * - and hold repair keeping 0.4 ns of setup after global routing
     - lane 1 ``bank_q[61]`` to ``table_addr[8]``, a 0.33 ns delay cell at its D input
     - +0.68 / +0.05
     - not run
     - not run
   * - and 0.8 ns (commit 602a7c0)
     - ``u_reduce.gather_slot[21]`` into ``best_chi2[1][3]``
     - +0.84 / +0.04
     - +0.918 / +0.076
     - top group +0.895, tile input group +1.741

In the second layout the tiles' reset pins sat at the leaves of their regions' branches of
the core reset's tree, behind single-drive buffers, and the path from the synchronizers
reached ``u_tile0/rst_n`` at 7.40 ns against the tile's 1.19 ns of setup. On the top level of
the tree the tile input group reads +1.889 ns in the flat timing. That change moved lane 1's clock
leaves, and the hold repair after global routing put delay cells on the D inputs of its
table and scrub address flops; a timing run of the routed top gave the fast-corner hold of
``scrub_addr[8]`` as +0.51 ns with the cells, so they were not needed there. With 0.8 ns of
setup kept in hand the repair leaves those paths alone, hold at global route still reads
+0.059 ns, and the lane paths read +0.83 ns and more.

The last layout has 23,082 placed cells of 15,624 synthesized (bound 23,303), its global
route ends 947 tracks over capacity after the repair's routes (release 2.8: 770), and
detailed routing ends with no marker. ``make lane-reset-spread`` on it gives a spread of
6.059 ns at the slow corner (+2.542 ns at the register file's staged word to +8.601 ns at
lane 1's ``scrub_word_addr[8]``, each against its register's clock) and 2.410 ns at the
fast corner, against the period less 1 ns (7.316 ns). ``make fill-clocks`` needed the
top's rows written again: the latest ``clk`` arrival with the fill runs 0.032 ns past the
views at the slow corner (release 2.8: 0.079 ns), and ``cfg_clk``'s 0.009, 0.001 and
0.002 ns at the three corners (release 2.8: 0.008 ns at the slow corner alone).

Sign-off
--------

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 57d3b60 rebuilt
both levels and ran 75 minutes 25 seconds. The tile and the top gave SIGNOFF PASS with the
density rules, the grade met, and ``runs/signoff.csv`` was written again: top setup
+0.918 ns (release 2.8: +0.975 ns) and hold +0.076 ns (+0.093 ns), 51.78 mW (51.29 mW) and
121.5 mW at the self-test's activity (121.6 mW), IR drop 0.288% and 0.667%, 23,082 placed
cells of 15,624 synthesized. Top mutants 100% and control 85% (survivors 92, 98 and 101,
the same three as in release 2.8's draw); this run's draw of the tile caught all 30 and
20 it drew. The stricter antenna deck ran
31 rules with 0 markers, the ECO drill's 14 groups passed with its planted fault caught,
``make sram-gates`` saw 6 and kept 6 equal of its 12 faults, and the lane memory's proofs
and fault runs passed.

The own checks of ``signoff-checks`` stopped at the top's capture check: the register
file's new stage gate stuck at 0 was unseen (its enable, a table command's start, is 0 in
every pattern) and not yet on the accepted list. It is listed now as a miss with its
reason, and the capture acceptance passes with 14 unseen faults on the list (commit
c7efba3). The checks after it were run one by one on the same build.
