Test plan of release 2.2: scan capture and the SRAM self-test
=============================================================

The design is the specification's section Production test (release 2.2) and the
interface document's section Self-test. This plan says how each part is checked, by
what and on which database. Every check here is written to fail: each is run once on
an input that must make it fail, and the record says which. The design review's rows
P1 to P5 and R1 to R12 name the checks that cover them.

Project bench (signoff's bench, gatesim, coverage and mutants)
--------------------------------------------------------------

The bench keeps its twelve runs and every check of release 2.1's. The self-test checks
go into runs that already exist, so that no run is added; the bench's model gains the
three registers, the test's exact length and its effect on traffic. The function's
vectors do not change, and the sustained run (``workload``) is left as it is. The bench
is written from the specification and the interface only.

- Registers: ID reads 0x544F4623; BIST_STATUS and BIST_FAIL read 0 after a core reset;
  BIST_CMD reads 0; no write but ``0x4D425401`` starts a test: each of the 24
  single-bit corruptions of the key, ``0x4D425403``, and the key with bit 0 clear.
- A full test on fault-free SRAMs: busy from the start, done and pass at the end,
  BIST_FAIL 0, and busy's length against the exact 5,140 cycles within the resolution
  that polling on ``cfg_clk`` through the synchronizers allows.
- A start during traffic, in each of the three cluster phases: results of crossings
  framed well before the start equal the model, those framed after the start's
  acknowledge are sent as not written with m as the model gives, their cadence kept,
  and results after the test follow the window rule of the interface. An OFFSET write
  during a test.
- Table commands during a test: rejected with STATUS[5], acknowledged.
- A core reset in each phase of a test (the wait, steps 0 to 5, the last compares):
  BIST_STATUS and BIST_FAIL read 0 afterwards, and traffic after a full table reload
  equals the model. A BIST_CMD accepted by the port just before a core reset: the
  bench reads BIST_STATUS after the reset as software is told to, and follows the
  interface's outcome.
- Lookups and scrub after a finished and after an aborted test, before the reload:
  each word that the test reached reads as uncorrectable; ERR_UNCORR and STATUS[7]
  count as the model says; read back of table words gives the backgrounds. After the
  reload and a counter clear, traffic equals the model.
- A configuration reset during a test: the test goes on.
- ``selftest_power`` (no run of the twelve): traffic streaming and tests back to back,
  the activity of the power and IR run at test activity.

Own checks on the RTL (make unit)
---------------------------------

- SRAM faults: a wrapper of our own in front of the kit's SRAM model plants faults in
  any of the six SRAMs: stuck-at bits, transition faults of both polarities, address
  decoder faults (an address that reaches another word, lower and higher), and
  inversion and idempotent coupling faults between neighbouring words with the
  aggressor above and below the victim. The faults are chosen so that each of steps 1
  to 5 is the first to see one of them, and each SRAM gets one of each class. Every run
  must fail with exactly that SRAM's flag, and BIST_FAIL must name that SRAM, the
  address at which the March first sees the fault and its step, as the bench computes
  them from the algorithm. One run plants two faults that fail in the same cycle, to
  check the order of the record. With the wrapper passing every access unchanged the
  test must pass. The wrapper drives an unknown read word in every cycle without a
  read, so that a compare in the wrong cycle fails.
- An access monitor at every SRAM's pins checks the whole sequence against the
  algorithm: operation, address, word, one access a cycle, the banks idle at addresses
  256 to 511, 5,120 access cycles, and the exact 5,140 cycles of busy.
- Controller upsets (review rows P3 and R5): with no test started, each controller flop
  and each copy of the running bit is forced to each value for some cycles during
  sustained traffic; no SRAM word may change, the results must equal the model's and
  BIST_STATUS must stay 0. During a running test, controller flops forced in the wait,
  step 2 and step 5: the test ends in exactly 5,140 cycles and never passes.
- ``make unit-sram-reset`` gains core resets during the controller's reads and writes
  in every step: the SRAM pins change only at clock edges and no access mixes
  enables.
- Mutants of the new RTL (controller, selects, compares, register fields), drawn by hand
  on the lines that the sign-off draw may miss (the compare moved a cycle early and
  late among them), each caught by the project bench or a unit bench, or listed with its
  reason.

Own checks on netlists
----------------------

- Capture check (``make capture-check``) on the final netlists of the tile and of the
  top: 16 patterns in this plan, 64 in the check as built, every gate's enable stuck at 0
  and at 1 seen, or on the check's own
  list with the reason no pattern can show it. On release 2.1's netlists it must fail
  (gates open through ``test_mode``).
- Self-test on the final top netlist: the bench's full test on fault-free SRAMs run on
  the routed top with the tiles' final netlists, pass and its length.
- Scan shift through every chain, four-state reset (ID 0x544F4623), flat timing of every
  group at both corners, current density, as in release 2.1.

Layout and sign-off
-------------------

- A placement and global-route trial in release 2.1's outline before the RTL freeze:
  overflow and the congestion map beside release 2.1's, the strips' ends among them,
  and the select and compare paths' slack.
- The select paths and the controller in ``func`` at both corners, no new exception;
  hold at every SRAM pin from sign-off.
- Cells: the top's placed bound 20,994 + 1.512 x (synthesized top cells less 13,925),
  seen to fail when tightened; the controller's and selects' cells by module
  (``make bist-cells``); the tile at most 26,306.
- Power: the sustained run with the SRAMs' access power (``macro_mw``) at most 59.01 mW;
  a power and IR run on ``selftest_power`` with ``macro_mw`` at one access a cycle, IR
  within the shares and the current-density check on its currents.
- Outline, pins, supply pins as release 2.1's, held by the pin and floorplan checks.
