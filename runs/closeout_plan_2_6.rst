Close-out plan of release 2.6
=============================

Release 2.6 is release 2.5 (commit f8f4436) with the open items of its README that rest on
reasoning run, or shown by a named run to stay open. The RTL, netlists, layouts, pins, views,
limits, bench and vectors stay release 2.5's. A change to any of them needs a failing run as
its reason, and that run goes into the record. Every figure below that is given for release
2.5 comes from its release run (runs/release_2_5.rst).

The plan was read by a fresh reviewer before the first new test. Rows CL1 to CL12 of the
design review are that review, and the corrections it led to are listed at the end.

Every new check is a make target. It runs inside ``make signoff``, beside the sign-off runs
where its inputs allow, and fails on a missing input, a missing summary line, a crash or a
time-out. Each one is first run on a bad input and seen to fail, and that run is named in
runs/closeout_2_6.rst. The held items of release 2.5 (SIGNOFF PASS with the release bars and
the density rules at both levels, the speed grade and hold, fill and flat timing, power, IR and
EM, scan, capture, self-test, mutants, antennas, cells, global route, latency, the locked bench
and the view checksums) are judged again by the release run of the release commit.

SRAM capture gates
------------------

The twelve rows of ``tests/capture_accepted_top.txt`` for ``u_bank_q_gate`` and
``u_table_q_gate`` of the three lanes rest on reasoning. Each fault is now simulated on the
final top netlist (``build/tof3_top/final.v`` with the tiles' ``final.v`` and the kit's SRAM
and cell models), with the fault forced on the gate cell model's own copy of its enable pin,
as the capture check forces it. One testbench (``tests/sram_gates_tb.sv``) drives only the
macro's pins. It resets the core, runs the SRAM self-test through the register port as
the interface description's section Self-test gives it (``0x4D425401`` written to BIST_CMD,
BIST_STATUS polled until busy is 0, then BIST_STATUS and BIST_FAIL read), and reads two table
words through TBL_CMD. The fault is chosen by a plusarg, so one build serves
every run. The netlist starts from a random two-state power-up state, and every run is
repeated from three seeds.

* Stuck at 0: the capture register never loads, so it keeps its power-up word. The fault is
  seen when BIST_STATUS reads done without pass and BIST_FAIL names the lane and SRAM that
  hold the gate. A fault that the self-test does not report stays listed,
  with that run as its reason.
* Stuck at 1: the capture register loads in every cycle, as in release 2.2. The run records
  every output pin of the macro in every cycle and compares the trace with the fault-free
  run's, which must be equal. The run covers only its stimulus, so the claim that no output
  changes rests on a proof: the consumer miter of the lane (below, task ``stuck1``) with the
  gate's enable tied high in the current lane, against release 2.2's lane, every output in
  every cycle.
* Seen means: the fault-free run reports a pass, each stuck-at-0 run a failure of its own
  lane and SRAM, and each stuck-at-1 run a trace equal to the fault-free one.

The accepted list then keeps only what the runs leave. Each remaining row names the run that
leaves it, and the capture check's acceptance script fails on a row for these gates that
names no run, or names a run whose summary does not say what the row claims. The new check
is shown failing by a run with the fault left unforced, which the check must report as
unseen.

Flag-group gates
----------------

The crossing controller keeps the written flags in 32 groups of 8, each group behind its own
clock gate, whose enable is a flag update (phase 2, or a re-alignment) to an address
(``cc - 1``) inside the group. Random scan loads seldom make one, so the capture check lists
``u_xing_ctrl.g_flag_group[*].u_flag_gate.u_cell 0`` as unseen. The capture check now adds one
directed pattern for each group: a random load with the phase and crossing-counter flops (and
their voted copies) set so that the capture cycle updates a flag of that group, and with the
flag register loading a value that differs from the one it holds. The patterns are written by
``scripts/capture_faults.py`` from the scan map, so they follow the netlist's flop names. Seen
means that each group's enable stuck at 0 changes the unload against the fault-free capture.
A group that stays unseen keeps its row, with the run that shows why. The check is shown
failing by a copy of the pattern list that loads an address outside each group, for which the
group faults must stay unseen and the check must say so.

Clock-gate formal at the consumer
---------------------------------

``make formal-gates-strict`` stays as it is, a listed miss: it compares ``lane_mem`` with
release 2.2's lane in every cycle from any power-up state, and fails at step 1 on the capture
registers' power-up words.

A new target, ``make formal-gates-consumer``, starts both lanes from any power-up state (the
registers that both releases share start equal, the ones release 2.3 added start free, no
settled start). It compares what leaves the lane where it is used:

* ``tbl_rdata`` only in the cycle in which a table read completes, which is when the register
  file loads it (``tbl_done`` with ``tbl_op`` a read, the register file's own load enable);
* ``bank_mismatch`` and ``table_mismatch`` only when the self-test compares them. The test
  inputs of both lanes come from one copy of the self-test controller (``mbist``), as in
  ``tof3_top``, so that compares occur only at the controller's own reads;
* every other output of the lane, and the pins of both SRAMs, in every cycle.

The SRAM's read word is a free value shared by both copies (``ANY_READ``), which covers every
content. Since the SRAM pins are compared in every cycle, both copies' SRAMs see the same
accesses. The target first tries a proof by k-induction, then bounded model checking to 26
steps. It passes only on a proof. A bounded pass is reported with its depth and is not called
a proof, and a time-out or an unknown result fails. A second task, ``stuck1``, proves the
current lane with both capture gates' enables tied high equal to release 2.2's lane at every
output in every cycle. ``make formal-gates-consumer-fault`` runs the same miter on a copy of
the lane whose table capture register loads one cycle late, which must fail.

Timing, power and drop with the fill
------------------------------------

All figures come from the fill-as-ground parasitics of ``make fill-timing``
(``build/fill_timing``) and, for each figure, the same own method on sign-off's parasitics of
the layout without fill, beside sign-off's own figure.

* Clock skew and insertion delay, and the spread of the port registers' clock arrival:
  OpenSTA at each corner on the flat netlists of the fill-timing check (the tile alone, and
  the macro with its tiles expanded). Insertion delay is the mean clock arrival at the
  registers' clock pins, skew the worst latency difference between launch and capture on a
  path (the timer's skew report), and the port registers' spread the largest distance of a
  port register's arrival from their mean. The port registers are those with a path of logic
  only to or from a port.
* Static IR drop and current density at the fill's power bound: OpenROAD's grid analysis on
  each level's routed database, with each instance's power set to sign-off's figure for it
  (its ``power/instances.tsv``) with the switching part scaled by the rise of its output net's
  capacitance with the fill as ground. The supply points are those of each configuration (the
  tile's Metal5 pins, the top's twelve points). Runs: sustained workload (sign-off's power run
  of ``test=workload``, 52.80 mW, about 54.5 mW with the bound) and the self-test's activity
  (sign-off's self-test run, 123.4 mW, with its own scaled bound). The current density of the
  same solves is judged by ``scripts/check_em.py`` against the kit's limits, as for sign-off's
  currents.
* Coupling through floating fill on the tile's worst path (``vx_first`` into ``tile_in``): a
  floating fill piece f with capacitance C(af) to the victim a adds at most C(af) to a's load
  when its other neighbours are quiet, and at most 2 C(af) when they switch against a (the
  piece in series between a and its neighbours, with a Miller factor of 2). The bound is timed
  by giving every node of every tile net twice its capacitance rise from the grounded fill
  (node by node, both parasitics share their nodes), and the tile's input class must still
  meet the grade.
* The bounds of ``flat-timing`` apply, and the IR drop and current density are held to the
  same limits as sign-off's (2% of the supply at the top, 1% at the tile, and the kit's
  current limits). A check with no figure, a solve that does not converge or an instance
  left without power fails.
* Shown failing: the IR run with a supply point moved off the grid must fail, and the skew
  check with a bound below the measured figure must fail.

Carry chains
------------

We trace, from the logs and reports of the tile's synthesis (clock 7.2 ns), which adders were
mapped as ripple carry chains and why, and measure how much of the tile's worst path is carry
propagation. The record says whether a faster adder at that path would pay against its
cells. Nothing changes without a timing reason. This item adds no check.

Records
-------

* runs/closeout_2_6.rst: each item, its runs, and the figures before and after.
* Review rows of the fresh review of this plan, each with its fix, in doc/design_review.rst,
  and a row for each item closed.
* README and release notes with release 2.6 beside release 2.5 and the open list rewritten
  from what was run; CI at most 20 minutes; the ``make signoff`` time beside release 2.5's
  62 min 10 s.

Corrections after the review
----------------------------

* The top's ``power/instances.tsv`` gives the tiles no power and the SRAMs only their
  leakage and pin power (18.7 mW in all). The drop at the bound gives each tile its own
  sign-off power plus the tile's bound, and each SRAM its access power, and fails unless the
  solved total matches the stated figure (CL1).
* Every faulted simulation records a witness that the force acted, the forced pin's value
  and the gated clock's pulses, and a stuck-at-1 run whose force misses must fail (CL2).
  A stuck-at-0 fault is seen only when BIST_STATUS and BIST_FAIL name exactly its lane and
  SRAM (CL12).
* Release 2.5's capture check already sees every flag group's stuck-at-0, through the
  ``~rst_n`` and ``bist_run`` terms of the enable, so the row on the accepted list matched
  nothing. The directed pattern of each group holds the self-test off and the core out of
  reset, sets the framing flops, and is judged alone, so that the address decode is the
  only open term (CL3).
* The lane miter takes as assumptions what the top guarantees (no functional access while
  the self-test holds the select, ``tbl_op`` held through an access), each proved on the
  unit that guarantees it, and qualifies ``tbl_rdata`` by the access that read (CL4).
* The stuck-at-1 rows stay on the accepted list, naming the simulation and the proofs. A
  third task compares the lane with both capture enables tied high against the fault-free
  lane at the consumers. The rows count as redundant only where both proofs are complete
  (CL5, CL8).
* The floating-fill bound reads each node's capacitance to the fill from an extraction in
  which the fill pieces are nets of their own, and adds it (k - 1) times to the grounded
  parasitics, with k = 3 for an aggressor faster than the victim (CL6).
* The clock figures are judged against the Liberty views' insertion delays and against the
  ports' own margins, per clock and per level (CL7).
* The fault copies of the lane miter fail at a qualified point (CL9), the drop's bad input
  exceeds a limit with valid data, and the self-test case takes the larger of the two
  bounds (CL10).
* The carry-chain trace names the synthesis run it reads and traces both the synthesis
  worst path and ``vx_first`` into ``tile_in`` (CL11).
* The own figures on sign-off's parasitics stand beside sign-off's figures and are never
  judged against them (CL12).
