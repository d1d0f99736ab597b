Test plan of release 2.2: scan capture and the SRAM self-test
=============================================================

The design is the specification's section Production test (release 2.2) and the
interface document's section Self-test. This plan says how each part is checked, by
what and on which database. Every check here is written to fail: each is run once on
an input that must make it fail, and the record says which.

Project bench (signoff's bench, gatesim, coverage and mutants)
--------------------------------------------------------------

The bench keeps its twelve runs and every check of release 2.1's. The self-test checks
go into runs that already exist, so that no run is added; the bench's model gains the
three registers, the test's timing and its effect on traffic. The function's vectors
do not change. The bench is written from the specification and the interface only.

- Registers: ID reads 0x544F4623; BIST_STATUS and BIST_FAIL read 0 after a core reset;
  BIST_CMD reads 0; a write with a wrong key, or with the key and bit 0 clear, starts
  nothing.
- A full test on fault-free SRAMs: busy from the start, done and pass at the end,
  BIST_FAIL 0, the time from the start to busy falling within the interface's count.
- A start during traffic: every result until crossings are written again is sent as
  not written, its cadence kept; results of crossings read before the start are as
  the model gives.
- Table commands during a test: rejected with STATUS[5], acknowledged.
- A core reset in each phase of a test (the wait, steps 0 to 5, the last compares):
  after the reset BIST_STATUS and BIST_FAIL read 0, no pass is reported, and traffic
  after the tables are loaded again equals the model.
- Lookups and scrub after a finished and after an aborted test, before the reload:
  each word reached reads as uncorrectable; ERR_UNCORR and STATUS[7] count as the
  model says; read back of table words gives the backgrounds. After the reload and a
  counter clear, traffic equals the model.
- Traffic after the reload: the sustained checks of release 2.1 (latency 20 on every
  crossing, 3.000 cycles a decision) are unchanged.

Own checks on the RTL (make unit)
---------------------------------

- SRAM faults: a wrapper of our own in front of the kit's SRAM model plants one fault
  of each class (a stuck-at bit, a transition fault, an address-decoder fault, an
  inversion coupling fault from one word to its neighbour) in each of the six SRAMs,
  one fault a run, 24 runs. Each must fail with the right SRAM's flag, and
  BIST_FAIL must name that SRAM, the address at which the March first sees it and its
  step. With the wrapper passing every access unchanged the test must pass.
- Controller upsets during traffic (review row P3): each flop of the controller and
  each copy of the running bit is forced to each value for some cycles during
  sustained traffic with no test started; no SRAM word may change and the results
  must equal the model's.
- The running bit's vote: one copy forced to 1 for a cycle during traffic starts no
  test and changes no SRAM word.
- Mutants of the new RTL (controller, selects, register fields), drawn by hand on the
  lines that the signoff draw may miss, each caught by the project bench or a unit bench,
  or listed with its reason.

Own checks on netlists
----------------------

- Capture check (make capture-check) on the final netlists of the tile and of the top:
  every gate's enable stuck at 0 and at 1 seen, or named with its cause. The same
  check on release 2.1's netlists must see none (gates open through ``test_mode``).
- Self-test on the final top netlist: the full test of the bench's fault-free case
  run once on the routed top with the tiles' final netlists, pass and the cycle count.
- Scan shift through every chain, four-state reset, flat timing of every group at both
  corners, current density, as in release 2.1.

Layout and sign-off
-------------------

- The select paths and the controller in ``func`` at both corners, no new exception;
  hold at every SRAM pin from sign-off.
- Cells: the top's placed bound 20,994 + 1.512 x (controller and selects' synthesized
  cells, ``make bist-cells``), seen to fail when tightened; tile at most 26,306.
- Power: the sustained run with the SRAMs' access power (``macro_mw``) at most 59.01 mW;
  a power and IR run on the bench's self-test workload with ``macro_mw`` at one access
  a cycle, IR within the shares and the current-density check on its currents.
- Outline, pins, supply pins as release 2.1's, held by the pin and floorplan checks.
