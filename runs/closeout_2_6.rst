Close-out of release 2.6
========================

Release 2.6 runs the items that release 2.5 listed as reasoned but not run
(``runs/closeout_plan_2_6.rst``). The RTL, netlists, layouts, pins, views, limits, bench and
vectors are release 2.5's, and no run gave a reason to change them. Every figure here comes
from the close-out runs on release 2.5's build (commit f8f4436), made while the checks were
written, unless it names the release run of release 2.6 (``runs/release_2_6.rst``), which
repeated each check from a clean clone.

.. list-table:: The items and what became of them
   :header-rows: 1
   :widths: 22 20 58

   * - Item
     - Check
     - Result
   * - SRAM capture gates
     - ``make sram-gates``
     - Six stuck-at-0 faults seen by the self-test, six stuck-at-1 traces equal, and the
       six stuck-at-1 faults proved to change no output where it is used, so their rows
       read redundant.
   * - Flag-group gates
     - ``make capture-check`` (top)
     - All 32 enables stuck at 0 seen on their own directed patterns. The stale row left
       the accepted list.
   * - Clock-gate formal at the consumer
     - ``make formal-gates-consumer``
     - Proved: the lane tasks by k-induction at depth 3, the units' guarantees by induction
       and reachability. Each fault copy fails on its own assertion. Part of ``make
       signoff`` from commit cfbe161.
   * - Clocks with the fill
     - ``make fill-clocks``
     - Spread and port shift pass. The latest arrival runs 2 to 69 ps past the Liberty
       views, listed as misses.
   * - Drop and current density with the fill
     - ``make fill-ir``
     - Pass at both levels, top 0.324% sustained and 0.776% at the self-test's activity.
   * - Floating fill on the tile's worst path
     - ``make fill-clocks``
     - Estimate at k = 3 keeps the input class at +0.776 ns. The sound ceiling fails, so
       the item stays listed.
   * - Carry chains
     - none
     - Every adder ripples over its upper bits. The worst path holds no adder, so no change
       pays (``runs/carry_chains_2_6.rst``).

SRAM capture gates
------------------

The twelve stuck-at faults of the lanes' ``u_bank_q_gate`` and ``u_table_q_gate`` were run
on the final top netlist (``build/tof3_top/final.v`` with the tile's ``final.v`` and the
kit's cell and SRAM models) by ``make sram-gates`` (``build/checks/sram_gates``). The
testbench ``tests/sram_gates_tb.sv`` drives only the macro's pins. It runs the self-test
through the register port as the interface description gives it, then writes and reads two
table words through TBL_CMD. Each fault is forced on the gate cell's own copy of its enable,
as the capture check forces it, and every run starts from a random two-state power-up state
drawn from seeds 1, 2 and 3. The 39 runs took 5 min 51 s (348 s of simulation, three at a
time).

Every faulted run records that the force acted. The enable inside the cell held its value
in all 6,197 cycles, while the enable at the cell's pin kept toggling (1,280 cycles for a
bank gate, 2,560 for a table gate). The gated clock pulsed 6,197 times at stuck at 1 and
never at stuck at 0.

.. list-table:: Results, three seeds each
   :header-rows: 1
   :widths: 26 18 28 28

   * - Fault
     - Release 2.5
     - BIST_STATUS, BIST_FAIL
     - Release 2.6
   * - none
     - not run
     - 0x00000006, 0x00000000
     - pass, both table words read back
   * - bank of lane 0, 1, 2 at 0
     - reasoned
     - 0x0102 / 0x0202 / 0x0402, 0x80010000 / 0x80011000 / 0x80012000
     - seen
   * - table of lane 0, 1, 2 at 0
     - reasoned
     - 0x1002 / 0x2002 / 0x4002, 0x80014000 / 0x80015000 / 0x80016000
     - seen
   * - any of the six at 1
     - reasoned
     - 0x00000006, 0x00000000
     - every output pin equal to the fault-free run in every cycle (6,246 of ``clk``,
       1,038 of ``cfg_clk``)

A stuck-at-0 fault counts as seen only when BIST_STATUS shows done without pass and exactly
the failed bit of its own lane and SRAM, and BIST_FAIL names the same lane and SRAM. Each
one fails at step 1, address 0.

The capture check masks these registers, so the twelve rows stay on its accepted list, and
each row now names the summary of ``make sram-gates`` with the result it claims. The
acceptance script fails a row whose summary is missing or says otherwise. The stuck-at-1 run
covers only the self-test and the register port, with no cluster or vertex traffic. The
proofs ``stuck1_bank_consumer`` and ``stuck1_table_consumer`` of ``make
formal-gates-consumer`` (below) show on the RTL, from any power-up state and for any input
the top can give, that a lane with one capture enable tied high agrees with the current lane
wherever its outputs are used. The six stuck-at-1 rows name them and read redundant; the
acceptance fails a row whose proof is missing or undecided. The first release run of
release 2.6 (commit 55e9774) still held them as listed misses.

``make sram-gates-fault`` shows the check failing. A stuck-at-0 run with the force left off
passed the self-test (BIST_STATUS 0x00000006) and was reported unseen. A stuck-at-1 force
moved to the other gate of the lane was reported unforced (its witness missing). A testbench
with a misnamed force path did not build::

    NOT LISTED: g_lane[1].u_lane_mem.u_bank_q_gate.u_cell stuck at 0 unseen
    NOT LISTED: g_lane[1].u_lane_mem.u_bank_q_gate.u_cell stuck at 1 unforced
    RUN ACCEPT FAIL: 2 of 2 faults neither covered nor listed with this run

Flag-group gates
----------------

The top's accepted list carried ``u_xing_ctrl.g_flag_group[*].u_flag_gate.u_cell 0`` as
unseen. Release 2.5's own capture run had in fact seen every group. Each gate also opens
through the reset and self-test terms of its enable, and the voted ``bist_run`` loaded 1 in
31 of the 64 random patterns, so the row matched nothing. Those patterns said nothing of the
address decode, though.

The capture check now adds a directed pattern for each group. It is a random load in which
``scripts/capture_faults.py`` sets, by their netlist names, the three copies of ``cc``
(``cc - 1`` inside the group), the cluster phase (2), the framed and first-input flops,
``prior_whole``, ``run`` (1), every copy of ``bist_run`` (0), the core reset synchronizers
and the target flag (0). The capture then writes a 1 into a flag that holds 0, and the decode
is the only open term of that group's gate. Each pattern runs fault-free and with its own
gate's enable stuck at 0. It must open its own gate and no other flag gate, change a flag and
show the fault. A pattern off target fails the check.

.. list-table:: Top capture check (``build/checks/capture_top_final``)
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.6
   * - Patterns
     - 64 random
     - 64 random, 32 directed
   * - Captures
     - 256
     - 320
   * - Flag groups at 0 seen
     - 32, through ``bist_run``
     - 32, each by its own decode
   * - Faults seen, unseen
     - 175, 13
     - 175, 13
   * - Simulation
     - 577 s
     - 648 s

The flag-group row left the accepted list. ``make capture-check-directed-fault`` aims every
pattern one group off (``build/checks/capture_top_final_directed_off``). The check then
reports ``directed patterns 32, on target 0, off target 32`` and fails. The tile's check is
unchanged. Stuck at 1 has no directed pattern, and only the phase-2 update of one flag per
group is exercised, not the re-alignment.

Clock-gate formal at the consumer
---------------------------------

The consumer miter (``tests/formal/lane_consumer_miter.sv``) starts the current lane and
release 2.2's from any power-up state and compares ``tbl_rdata`` only where the register file
loads it, the mismatch flags only at the self-test's own compares (one copy of ``mbist``
drives both lanes), and every other output and SRAM pin in every cycle. Its assumptions
(no functional access while the self-test holds the select, ``tbl_op`` held through an
access, one access at a time from the bridge) are proved on the units that give them
(``tests/formal/lane_consumer_units.sby``).

The first version, in release 2.6's first release run (commit 55e9774), did not prove: the
bridge's unit proof failed at step 17, the lane tasks' induction failed at depth 10, and
the fault copy ``fault_read`` failed on a auxiliary invariant instead of the qualified
comparison. Reading its counterexamples gave three causes, each fixed in the check, none in
the design:

* The lane tasks modelled both SRAM arrays, 48 kbit per copy, which the induction could
  not relate between the copies. Both SRAMs now return one free word shared by the copies
  at every read (``ANY_READ``, as the ``lane_mem`` miter already did), which covers every
  content.
* The invariants did not say where each capture register's value comes from. They now say
  that a capture register, gated or not, holds its SRAM's output once a read has been
  captured and no read is on its way out, that a gated copy's enable is the read of the
  cycle before, that every read on its way to a use of a capture register was made (the
  bank pipeline, the table's lookups, scrubs and register-port reads, and the self-test's
  reads), that the self-test takes the SRAMs only after three cycles of ``bist_run``, when
  no scheduled bank read is left, and that one register-port access is in flight at a time.
  With them each lane task is proved by k-induction at depth 3.
* The bridge's unit proof drove its resets raw, with free clocks and a free host. It now
  takes both resets through the top's reset synchronizers from free pins, the host keeps
  the register port's four-phase handshake (interface description, section Register port),
  and ``cfg_clk`` rises only after at least two rising edges of ``clk`` since its last rise,
  in any phase (``tests/formal/clock_ratio.v``); the interface's clocks give six. Without
  the handshake every ratio from one to six fails. With it a ratio of one still fails, in a
  trace where a core reset pulse during an access lets a stale acknowledge complete the
  request, the core performs it again after its reset, and the next request is accepted on
  an idle flag sampled before the repeat. That takes ``cfg_clk`` as fast as ``clk``, which
  the interface rules out; ratios of two to six pass.

Two tasks were added: ``stuck1_bank_consumer`` and ``stuck1_table_consumer`` compare the
current lane with a copy that has one capture enable tied high, at the consumers. They are
the single stuck-at-1 faults of ``u_bank_q_gate`` and ``u_table_q_gate``, so the six
stuck-at-1 rows of the capture check's list now name them and read "redundant".

.. list-table:: ``make formal-gates-consumer`` and its fault target (runs of the check files of commit d0e05f5, repeated by the release run)
   :header-rows: 1
   :widths: 30 20 50

   * - Task
     - Result
     - What it shows
   * - ``xing``, ``regfile``
     - PASS (proof)
     - the units' guarantees that the miter assumes, by k-induction
   * - ``bridge``
     - PASS (proof)
     - one access at a time from the bridge, by property-directed reachability, at two or
       more ``clk`` edges per ``cfg_clk`` period
   * - ``consumer``
     - PASS (proof)
     - the current lane agrees with release 2.2's at every consumer, from any power-up state
   * - ``stuck1``
     - PASS (proof)
     - the lane with both capture enables tied high equals release 2.2's in every cycle
   * - ``stuck1_consumer``, ``stuck1_bank_consumer``, ``stuck1_table_consumer``
     - PASS (proof)
     - the lane with both, or one, capture enables tied high agrees with the current lane
       at every consumer
   * - ``bridge_fault``
     - FAIL, step 46 (47 in the release run)
     - ``one_access`` fails when the bridge accepts without seeing the core idle
   * - ``fault_read``
     - FAIL, step 6
     - ``tbl_rdata_at_read`` fails when the table capture skips register-port reads
   * - ``stale_control``
     - PASS, bounded 560 steps
     - the current lane under the self-test run's inputs
   * - ``fault_stale``
     - FAIL, step 532
     - ``table_mismatch_equal`` fails at the self-test's first compare when the table
       capture skips the self-test's reads

The fault runs leave the miter's invariants out (``OUTPUTS_ONLY``), so that they fail on an
output. ``fault_stale``'s difference lies at the self-test's first compare, about 530
cycles after reset, so its run (``lane_consumer_test``) holds ``bist_run`` high and every
other input at 0 after the reset cycle and returns 0 from every read, with only the
power-up state free. ``stale_control`` is the current lane under the same inputs and
passes to the same depth, so the stale copy's failure comes from its fault.

All of it is on the RTL with the ideal clock gate. It reaches the netlist through the
equivalence of the netlist with the RTL, whose sign-off comparison rests on random cycles
for the ``bank_din`` and ``table_din`` points. ``make formal-gates-strict`` stays a listed
miss: it compares in every cycle, and the capture registers' power-up values differ by
design until the first read. ``make signoff`` now runs ``formal-gates-consumer`` and
``formal-gates-consumer-fault``, and the top's capture check reads the proofs that its
list names.

Clocks with the fill
--------------------

``make fill-clocks`` times each level at the slow, typical and fast corners on sign-off's
parasitics and on the fill-as-ground parasitics of ``make fill-timing``. Insertion delay is
the mean arrival at the registers' clock pins, read without derating. The port registers
(528 in the tile, 405 on ``clk`` and 76 on ``cfg_clk`` at the top) are those joined by logic
alone to a port timed against a clock, the same counts as sign-off's. The spread is the
largest distance of a port register's arrival from the mean of all the level's registers.
Skew is the timer's worst path skew with no uncertainty. The figures on sign-off's parasitics
stand beside sign-off's own for comparison only.

The pass bounds follow the review. The spread with the fill stays under sign-off's limits
(0.3 ns tile, 0.5 ns top ``clk``, 1.5 ns ``cfg_clk``). The fill's shift of the port registers
(mean change plus spread rise) stays under the ports' least slack with the fill. The earliest
and latest arrival stay within the Liberty views' insertion delays at the clock pin's
transition.

.. list-table:: Insertion delay, ns (``build/fill_clocks/clocks.txt``)
   :header-rows: 1

   * - Level, clock, corner
     - Sign-off mean
     - Mean without / with fill
     - Latest without / with fill
     - Views' latest
   * - tile ``clk`` slow
     - 0.911
     - 0.911 / 0.942
     - 0.934 / 0.960
     - 0.941
   * - tile ``clk`` typical
     - 0.579
     - 0.579 / 0.597
     - 0.593 / 0.608
     - 0.600
   * - tile ``clk`` fast
     - 0.393
     - 0.393 / 0.403
     - 0.403 / 0.412
     - 0.410
   * - top ``clk`` slow
     - 2.146
     - 2.147 / 2.200
     - 2.502 / 2.569
     - 2.500
   * - top ``clk`` typical
     - 1.377
     - 1.377 / 1.413
     - 1.635 / 1.680
     - 1.633
   * - top ``clk`` fast
     - 0.940
     - 0.940 / 0.962
     - 1.139 / 1.176
     - 1.139
   * - top ``cfg_clk`` slow
     - 0.586
     - 0.586 / 0.607
     - 0.564 / 0.583
     - 0.583

The port registers' spread with the fill is 0.067 ns in the tile, 0.150 ns on the top's
``clk`` and 0.003 ns on ``cfg_clk`` at the slow corner, and every shift stays under the
ports' slack (the closest, the tile at the typical corner, 0.018 ns against 0.063 ns).
Skew at the slow corner goes from 0.592 to 0.611 ns (setup) in the tile and from 1.269 to
1.285 ns on the top's ``clk``. The latest to earliest range goes from 0.126 to 0.115 ns in
the tile (sign-off 0.126 ns) and from 0.515 to 0.533 ns at the top (sign-off 0.514 ns). The
tiles' registers in the flat top move from a mean of 1.976 to 2.041 ns.

The latest arrival runs past the views' latest insertion delay at every corner of both
levels, by 2 to 19 ps in the tile and 37 to 69 ps on the top's ``clk``. The views are timed
without the fill, as sign-off is. Our own method reads the top's latest arrival 2 ps over
the view already without the fill. A chip that balances its tree against the views must
allow for the excursion. The views stay release 2.5's, and the seven excursions are listed
misses in ``tests/fill_clocks_accepted.txt``, each with a ceiling 2 ps over the measured
figure, so a larger or a new excursion fails the check. ``make fill-clocks-fault`` judges
the same figures with the tile's spread limit at 0.01 ns (all three corners fail), with no
listed misses (the top's ``clk`` fails on the views) and with the floating-fill bound against
a grade of 0.800 ns (fails at +0.776 ns). The check took 96 s.

Drop and current density with the fill
--------------------------------------

``make fill-ir`` solves each level's supply grid with OpenROAD's grid analysis on the routed
DEF. Every instance draws its sign-off power with the switching part raised by the
capacitance rise of the nets it drives, with the fill as ground. Where that net-by-net sum
falls short of the level's switching power times its whole wire-capacitance rise, the larger
figure is taken (the tile 0.333 mW against 0.303 mW net by net, the top's own cells 0.355 mW
against 0.277 mW). Each tile counts with the tile run's 7.322 mW plus its bound, and each
SRAM with its access power from the configuration. The unscaled totals equal sign-off's
7.322, 52.80 and 123.37 mW, and the check fails unless each total is within 0.5% of its
stated figure. At the self-test's activity each instance takes the larger of its sustained
increment and its own, 1.973 mW in all. The tile has no activity of its own for the
self-test (sign-off reuses its sustained 7.322 mW), so the tile's sustained case covers it.
The supply points are the tile's Metal5 pins and the top's twelve configured points, each
checked to lie on its net's shape. The current density of the same solves is judged by
``scripts/check_em.py``. The check took 355 s.

.. list-table:: Drop and current density (``build/fill_ir/summary.txt``)
   :header-rows: 1

   * - Run
     - Power, mW
     - VDD drop
     - VSS drop
     - Limit
     - EM, VDD / VSS
   * - tile, sign-off's power
     - 7.322
     - 0.0317%
     - 0.0353%
     - 1%
     - not judged
   * - tile with the bound
     - 7.656
     - 0.0334%
     - 0.0378%
     - 1%
     - 7.8% / 9.2%
   * - top, sign-off's power
     - 52.804
     - 0.3148%
     - 0.3072%
     - 2%
     - not judged
   * - top with the bound
     - 54.493
     - 0.3235%
     - 0.3156%
     - 2%
     - 33.3% / 27.8%
   * - top, self-test, sign-off's power
     - 123.369
     - 0.7692%
     - 0.7124%
     - 2%
     - not judged
   * - top, self-test with the bound
     - 125.341
     - 0.7761%
     - 0.7228%
     - 2%
     - 55.3% / 47.8%

On sign-off's power our tile figures equal sign-off's (0.0317% and 0.0353%). The top's are
7% higher than sign-off's 0.2935% and 0.2862%, and 14% higher at the self-test's activity
(0.674% and 0.645%). We have not found why; the solver places each supply point at the
nearest node of its supply layer, which may differ from sign-off's handling of the TopMetal1
points. Our figures are the higher ones, and the check judges only our own against the
limits. ``make fill-ir-fault`` gives the tile's largest instance 10,000 times its power, for
which the check reads 122.4% against the 1% limit and fails, and moves the top's supply
points 40 um off the ring, which the point check reports (``SOURCES FAIL``). Switching on the
top's nets driven by the tiles is counted nowhere, as in sign-off's own power.

Floating fill on the tile's worst path
--------------------------------------

The fill is floating metal, and the fill-timing check takes it as ground. A floating piece f
with capacitance C(af) to a victim a adds at most C(af) to a's load while its other
neighbours are quiet, and more when they switch against a (a switch factor of 2 for equal
slews, up to 3 for a faster aggressor). The review asked for each node's C(af) from an
extraction with every fill piece a net of its own. That extraction returned zero for all
461,604 couplings between wires and fill, while it gave the couplings among fill pieces and
among wires (``build/fill_clocks/floating_attempt.txt``), so C(af) was estimated from the
extractions with and without the fill as ground: each node's rise in ground capacitance plus
the coupling to its neighbours that the fill took away (16.2 pF over the tile). This
estimate still misses the capacitance to the substrate that the fill shields.

.. list-table:: Tile, slow corner, grade 0.756 ns
   :header-rows: 1

   * - Parasitics
     - Input class setup
     - Input hold (fast)
     - Classes under the grade
   * - No fill
     - +0.815
     - +0.062
     - none
   * - Fill as ground
     - +0.803
     - +0.063
     - none
   * - Estimate, k = 2
     - +0.791
     - +0.063
     - none
   * - Estimate, k = 3
     - +0.776
     - +0.064
     - internal, +0.723
   * - Ceiling, k = 3 (each node's whole grounded capacitance)
     - +0.225
     - +0.044
     - every class

The worst input path, ``vx_first`` into ``u_in.g_lane[2].r2_q[3]``, keeps the grade on the
estimate at k = 3, and the check judges that figure. The internal class misses the grade
there (``g_lane[1].u_evaluator.dt_e8[2]`` into ``dt_square_e9[30]``), and the only sound
ceiling we could build fails every class. The coupling through floating fill therefore stays
listed: it is measured only by an estimate.

Carry chains
------------

The record ``runs/carry_chains_2_6.rst`` traces every adder of the tile from the reports of
the tile's synthesis at 7.2 ns, confirmed by a rerun whose netlist equals the build's byte
for byte. Every adder was built as a ripple chain over its upper bits. The three marked for
speed (E2, E9 ``dt_square``, E10) follow the arrival profile of their carry-save trees in
the low bits. Synthesis missed its 7.2 ns by only 0.10 ns, on a port path with no adder,
so it had no reason to widen the networks further. The tile's worst path, ``vx_first`` into
``tile_in``, is a port fan-out into register enables and holds no adder, so a faster adder
would not move it. A prefix final adder would give E2 and E9 about 1.5 to 2 ns more, which
they do not need, for 580 to 2,090 cells. Nothing was changed.

Capture check with every gate open through SCE
----------------------------------------------

``make capture-check-faults`` at the top ties every clock gate's SCE high, so every fault
must be unseen through SCE, and the check must say so. It failed through release 2.6's
first release run: 176 of 188 faults were labelled so, because the bench labelled the
twelve SRAM capture gates' faults by their masked registers first. The bench
(``tests/capture_tb.sv``) now labels a gate open through SCE in every pattern before it
looks at the flops behind it. In the development build of release 2.5's top the target then
counted 188 of 188 and passed (590 s). In the ordinary capture check no gate is open
through SCE in every pattern, so its labels do not change. The target is not part of
``make signoff``.

Review
------

Rows CL1 to CL12 of the design review come from a fresh review of the plan before the first
new test. Three were serious: the top's instance powers leave out the tiles and the SRAMs'
access power (CL1), a stuck-at-1 run could pass with no fault applied (CL2), and the flag
groups were already seen by random patterns (CL3). Each row gives its fix, and the plan lists
the corrections.
