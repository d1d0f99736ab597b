Register bridge: a load that the core reset tears
==================================================

Release 2.7's bridge set ``answered`` and loaded ``read_data`` at the same ``clk`` edge from
``core_done`` and ``core_rdata``, and neither has the core reset. The register file's
``core_done`` and ``core_rdata`` flops do, and the fall of the core reset reaches them, and
through them the bridge's loads, at different times. A reset falling a few ns before the
loading edge could therefore clear some ``core_rdata`` bits ahead of the edge while
``core_done`` still read 1 at ``answered``. The bridge then kept a word of old and cleared
bits, and the read that the core repeats after the reset found ``answered`` set and
returned that word. A timing run of release 2.7's routed top found the window 0.59 ns wide
at the slow corner and 0.29 ns at the fast corner, ten bits arriving ahead of
``answered``. An RTL simulation without delays clears every flop at once and cannot show
it, and release 2.6, which reloaded at every completion, returned a whole word.

Fix
---

The bridge records each load in ``loaded``, takes the core reset as data into
``core_running`` at the next edge, and sets ``kept`` one edge later only if it read 1
(commit 324426f). ``answered`` and the acknowledge are set from ``kept``, three edges after
the load, and the idle flag stays low while the check runs. A load that is not kept leaves
``answered`` clear, so the repeated access loads the word again. A kept word is held as
before until the request is seen dropped.

Two bounds make this hold in any layout that closes timing. The path from the reset
synchronizers to ``core_running`` is an ordinary ``clk`` path, so a fall that reached a load
before its edge has reached ``core_running`` a period later. And a clear, which passes the
reset tree and a clear-to-output arc, takes longer to reach a load than the clock skew
plus hold between the two flops. The flop ``kept`` gives ``core_running`` a cycle to settle
before ``answered`` and ``ack`` both take it.

The interface now says that such a read returns the value from before the reset if the core
answered at least one ``clk`` cycle before ``rst_n`` fell, the value after it if ``rst_n``
fell before the answer, and either in between.

Tests
-----

``make unit-reg-reset-tear`` runs the bridge alone with a model of the register file in
which ``core_done`` and each ``core_rdata`` bit is a flop with a clear of its own, delayed
from the core reset, and the bridge's own flops see the core reset through one more delay.
The delays are the routed top's (slow: bridge 3.74 ns, ``core_done`` 4.71 ns, ``core_rdata``
4.12 to 5.29 ns; fast: 1.53, 1.94 and 1.66 to 2.11 ns) or random within the two bounds
above. The reset's fall is swept from 10 ns before to 3 ns after the loading edge in 20 ps
steps, and every read must return the value before or after the reset.
``make unit-reg-reset-tear-fault`` runs it on a copy that keeps every load.

.. list-table:: Bench runs (``build/unit``)
   :header-rows: 1

   * - Bridge
     - Reads
     - Torn loads reached
     - Torn words returned
     - Result
   * - current
     - 1,700
     - 131 (29 slow, 14 fast, 88 random)
     - 0
     - pass
   * - kept without the check
     - 1,700
     - 131
     - 131
     - fail
   * - release 2.7
     - 1,700
     - 131
     - 131
     - fail

At the two corners of the routed top every torn load was thrown away and the read returned
the value after the reset. Only the random set reached a kept word with a reset after it
(17 reads), and ``make unit-reg-reset-read`` covers that case more fully: its expectation now
turns at the checking edge and not at the acknowledge, and its sweep after acceptance runs
to 60 ns, past the acknowledge's rise. It passes with 1,763 reads and none wrong, and its
fault copy still fails (1,004 wrong words, 76 copies within a period of a change). The
bridge's unit proofs pass as before.

Other flops kept across the core reset
--------------------------------------

Every flop without the core reset whose input comes from flops with it was read for the
same pattern.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flops
     - Finding
   * - table SRAM inputs of each lane (``table_men``, ``table_wen``, ``table_addr``,
       ``table_din``)
     - The pattern, not mended. A table write formed at the first edge after the reset
       falls takes ``access_pending``, ``tbl_op``, ``tbl_addr``, ``tbl_wdata``, the scrub
       address and the slot flags as the clear finds them, and is made at the next edge.
       It can write a partly cleared word or address, or turn a read command into a
       write, since ``tbl_op`` resets to a write. A scratch bench of ``lane_mem`` with the
       clears 1 to 2 ns apart wrote cell 0x0A5 both ways. The table keeps the word.
   * - bank SRAM inputs
     - The same tearing, but every buffered crossing is marked not written by the reset,
       so no torn bank word is read.
   * - evaluator weight and shift copies
     - Can mix two settings, but are reloaded before the first valid hypothesis after
       the reset.
   * - pipeline and capture flops of the datapath, ``tile_in``, ``merge``, ``reduce``,
       ``bcast``, the self-test's read flops
     - Used only under valid bits that the reset clears, or loaded again first.
   * - the bridge's held fields and ``u_request_held_sync``
     - Loaded from the configuration side, not from flops with the core reset.

The table inputs would need the same check as the bridge, but a table write formed there is
made at the very next edge, so the check needs a slot of its own in the crossing's
schedule, whose three cycles the lookup, the scrub and the register port take. We have not
made that change. The interface and the specification now state the hazard, and the
interface asks software to load the tables again after a core reset asserted with the
scrub enabled or a table command under way.

Layout
------

The change adds four flops and a few gates to the top. A synthesis of the whole top with
the new bridge (commit 324426f) mapped about 250 cells of other units differently (15,117
cells against 15,365), and its layout came out with a clock tree of 9 to 18 levels and
1.84 to 2.87 ns of latency, against 4 to 11 levels and 1.19 to 2.26 ns in release 2.7,
from the same flow. Its root sat at the south edge with a chain of single buffers up to
the first branch. The worst paths, from ``u_xing_ctrl``'s framing copies into ``u_merge`` and
from lane 1's ``bank_q`` into its table address, lost 0.5 to 0.6 ns to skew between their
launch and capture leaves, and the flow's final timing read +0.143 ns. Raising the tree's
skew bound from 0.15 to 0.20 ns, which the tree builder's message proposed, gave the same
tree and the same slack, so that change was dropped.

The top is therefore synthesized from a copy of release 2.7's bridge, which gives release
2.7's netlist byte for byte, and ``flow/top/bridge_edit.py`` adds the check (commit
f4b8e1d). Sign-off's equivalence and register checks pass on the result.

.. list-table:: The top, flow's estimate (slow setup, fast hold, ns)
   :header-rows: 1

   * - Run
     - Tree levels
     - Tree, after repair
     - Global route
     - Overflow
     - Final setup
     - Final hold
   * - release 2.7 (rebuilt)
     - 4 to 11
     - +0.869
     - +0.414
     - 1,082
     - +0.951
     - +0.046
   * - fresh synthesis (324426f)
     - 9 to 18
     - -0.042
     - -0.190
     - 1,291
     - +0.143
     - +0.059
   * - edited netlist (f4b8e1d)
     - 4 to 11
     - +0.985
     - +0.330
     - 770
     - +0.876
     - +0.081

The figures of the three runs above are the flow's own, from the machine of those runs.
The record run on the machine that replaced it gave the same flow figures for the edited
netlist (+0.330 ns at global route, +0.876 ns and +0.081 ns final, 770 tracks over capacity
after the repair's routes, router markers 0).

Sign-off
--------

The record run (commit 7eb15cd) and the release run of commit b11fe82
(``runs/release_2_8.rst``) gave SIGNOFF PASS at both levels with the release bars and the
density rules, the grade met: top +0.975 ns setup and +0.093 ns hold, 51.29 mW, 121.6 mW at
the self-test's activity; with the fill as ground +0.955 ns and +0.100 ns on the top group.
Sign-off's equivalence and register checks passed on the edited netlist. The latest ``clk``
to ``res_data`` at the slow corner rose from 2.79 to 3.41 ns in the new views, within the
port budgets. The release run's own checks passed; the fill-clocks list and the fill's power
bound were set from this layout before the release (up to 80 ps past the views on ``clk``
and 8 ps on ``cfg_clk`` at the slow corner, 52.87 mW).
