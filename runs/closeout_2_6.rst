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
     - Six stuck-at-0 faults seen by the self-test, six stuck-at-1 traces equal. The
       stuck-at-1 rows stay listed misses, because the proofs are not complete.
   * - Flag-group gates
     - ``make capture-check`` (top)
     - All 32 enables stuck at 0 seen on their own directed patterns. The stale row left
       the accepted list.
   * - Clock-gate formal at the consumer
     - ``make formal-gates-consumer``
     - Written, not complete. It fails, and is not part of ``make signoff``.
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
proofs that would make those six rows redundant (``stuck1`` and ``stuck1_consumer`` below)
are not complete, so the rows stay listed misses.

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

The item is not complete:

* ``xing`` (no bank read or scrub slot while the self-test runs) and ``regfile`` (a table
  command starts only when none is open and no self-test runs, and ``tbl_op`` is held) are
  proved by k-induction in about 1 s each.
* ``bridge`` fails at step 17. A configuration reset that clears a request the core's
  synchronizer has already caught lets the bridge accept a new request while that access is
  still open in the core, and for a table command ``tbl_op`` can then change in the middle
  of an access. The trace drives ``cfg_rst_n`` raw with free clocks, without the top's reset
  synchronizer and without the clocks' ratio, so whether the macro can reach it is open. The
  interface description, section Configuration reset alone, says that such an access takes
  effect fully or not at all.
* ``consumer``, ``stuck1`` and ``stuck1_consumer``: the induction step fails at depth 10 (the
  miter's invariants are not inductive), and the base case had found no difference up to
  steps 6, 4 and 7 when it was stopped after about 11 minutes. That is a bounded result of a
  few cycles, not a proof. The self-test's first compare comes about 530 cycles after its
  start, so no bounded run of practical depth reaches the qualified mismatch comparisons.
* The fault copy ``fault_read`` (no table capture after register-port reads) was run
  alone: bounded model checking fails at step 6 after about 6 minutes, but on the miter's
  invariant that the capture registers agree once their SRAM has been read, not on the
  qualified ``tbl_rdata`` comparison. The target's own condition, that the qualified
  assertion fails, is therefore not met. ``fault_stale`` was not run, since its difference
  lies about 535 steps deep.

``make formal-gates-strict`` stays a listed miss. ``make formal-gates-consumer`` fails and is
not part of ``make signoff``. The lane from any power-up state is covered only by
``formal-gates-settled`` (20 steps from a settled start) and by the simulations above.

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

Review
------

Rows CL1 to CL12 of the design review come from a fresh review of the plan before the first
new test. Three were serious: the top's instance powers leave out the tiles and the SRAMs'
access power (CL1), a stuck-at-1 run could pass with no fault applied (CL2), and the flag
groups were already seen by random patterns (CL3). Each row gives its fix, and the plan lists
the corrections.
