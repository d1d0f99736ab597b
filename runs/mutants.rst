Mutant survivors of the function checks
=======================================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, and the benches must catch 85% and 70% of them. The top is
tested by the project bench (``tof_tb``) at its pins. The tile has no bench of its
own in sign-off and is tested where it stands, as the four tiles inside that same
bench. We ran ``signoff run CONFIG --only bench,mutants,coverage`` at both levels on
the working tree of commit c7f6cdb (RTL unchanged), before and after the bench
changes below.

========================================  ============================  ============  ============
Run                                       Folder                        All           Control
========================================  ============================  ============  ============
top, before                               build/mutants_top0            93.3% 28/30   75% 15/20
top, after                                build/mutants_top3            93.3% 28/30   75% 15/20
tile, before                              build/mutants_tile0           96.7% 29/30   90% 18/20
tile, after                               build/mutants_tile2           96.7% 29/30   90% 18/20
tile, after, with the tile bench (trial)  build/mutants_tile2x          96.7% 29/30   100% 20/20
========================================  ============================  ============  ============

The trial row came from a scratch copy of the tile's configuration with the tile
bench added as an extra bench (see below). The tile's sign-off configuration now
names that bench, and ``signoff run signoff/tof_tile.toml --only
lock,design,bench,mutants,coverage`` (build/ci_check_tile) gives 100% of the
control mutants with it. The command notes that an extra bench does not count at
a release, where the bars are judged by the project bench alone: 96.7% of all
mutants and 90.0% of the control mutants, both over the bars of 85% and 70%. The
top's run in the same state of the bench (build/ci_check_top) gives 93.3% and 75%,
with the seven top survivors below.

Survivors
---------

The draw did not move between the runs, so the same mutants survived before and
after at both levels, except the two that the tile bench catches.

=====  =======  ====================  ==============================================  ===========================
No.    Level    Place                 Change                                          After
=====  =======  ====================  ==============================================  ===========================
20     top      clock_gate.sv:9       clock inverted at the ``CLK`` pin of the        survives, not reachable
                                      stage-6 gate of ``lane_mem`` lane 0
25     top      tof_tile.sv:45        tile 0 test enable stuck at 1                   survives, not reachable
92     top      secded_decode.sv:56   bank decoder of lane 1 never flags a double     survives, caught by the
                                      error (``syndrome != 0`` stuck at 0)            bank upset unit bench
95     top      lane_mem.sv:273       table ``A_REN`` stuck at 1 in lane 0            survives, not reachable
105    top      tile_in.sv:73         tile 1 lane 0 ``zpnt`` loads without            survives, not reachable
                                      ``vx_first``
109    top      tile_in.sv:73         tile 1 lane 1 ``zcell`` loads without           survives, not reachable
                                      ``vx_first``
112    top      tof_tile.sv:45        tile 0 ``scan_en`` stuck at 0 in the test       survives, not reachable
                                      enable
9      tile     tof_tile.sv:45        ``scan_en`` inverted in the test enable         survives, not reachable
92     tile     tile_best.sv:89       ``pr_valid`` has no reset                       caught by the tile bench
109    tile     tile_best.sv:75       output flops load in every cycle                caught by the tile bench
                                      (``slot_two`` stuck at 1)
=====  =======  ====================  ==============================================  ===========================

Bank double errors
------------------

A bank word is written only by the datapath, with its own SECDED code, so no
port can put an error into it. The table words can be damaged through the raw
table write, and the ``ecc`` run already tests single and double errors there.
The sign-off bench may not reach inside the design, so the bank test lives in a
unit bench, ``tests/unit/bank_upset_tb.sv``. It binds a small module into every
``RM_IHPSG13_1P_256x64_c2_bm_bist`` instance, which finds its lane in its instance
path and flips bits of ``i_SRAM_1P_behavioral_bm_bist.memory`` on request. The
bind works on the RTL hierarchy and on a flattened netlist alike.

The requests come from the bench procedure ``+test=bank_upset``. Four crossings
after a bank word is written, and long before its read at D = 24, it flips one
bit (a data bit, the overall parity bit, a check bit, the top bit) or two bits,
in valid and in empty lanes, and once in both lanes of one crossing. The
reference model keeps each flip beside its bank word and decodes the damaged
code, so every result is checked for status bits 1 and 2 and for the invalid lane
of a double error, and ERR_CORR, ERR_UNCORR and STATUS[7:6] are read back. The
run fails if any request was not applied, so it fails in the sign-off bench,
where nothing serves the requests. The scrub stays off in this run, because it
would count the never-written table words, which start random in Verilator and X
in the simulator.

It passes under Verilator and under the project's simulator (15 upsets, 312
results). Built on the top's mutated netlist of build/mutants_top0 it passes
with no mutant and fails with mutant 92:

::

   ERROR result of the vertex crossing framed in cycle 4155 (cluster crossing 121)
   ERROR bank upsets: ERR_CORR 8, expected 7
   BENCH FAIL

The double error is decoded as a single one and counted as corrected. Under the
simulator, a copy of ``secded_decode.sv`` whose double-error flag is held at 0
fails the same way. Mutant 92 stays a survivor in sign-off, since the unit bench
does not count there.

Test mode and the clock-gate test enable
----------------------------------------

Mutants 25, 112 and 9 change only the test enable of the tile's clock gates, and
105 and 109 remove the ``vx_first`` condition from photon registers whose clock
gate already has ``vx_first`` in its enable. None of them changes anything while
``scan_en`` and ``test_mode`` are 0, which the interface requires in functional
operation. With the gates forced open, as 25 and 9 do in functional operation,
the tile still works: its photon and weight registers repeat the load condition
as an enable, and every evaluator stage is qualified by its valid bit. The
proofs did not finish in the minute they are given, so these stay as survivors.

We tried to expose them in test mode and found that this cannot give a check.
The interface says that with ``test_mode`` at 1 and ``scan_en`` at 0 the macro has
no defined function, and indeed the unchanged RTL then gives wrong results at
once, because the open gates of ``lane_mem`` and ``bcast`` let the photon follow
every table access. In ``reframe`` the results differ from the model within a few
crossings of entering test mode. We removed that trial from the bench.

Note that the first trial seemed to pass in Verilator, because a change of
``test_mode`` written by the procedures through the virtual interface did not
re-evaluate the gates' combinational test enable (``u_tile1.test_mode`` read 1 and
``u_tile1.test_enable`` read 0). The bench never changes ``test_mode`` or
``scan_en`` after power-up, so no run depends on this. A future run that does
should drive the pin from a flop in ``tof_tb``.

The inverted gate clock of lane_mem stage 6
-------------------------------------------

With ``CLK`` inverted, the stage-6 flops take the stage-5 word at the falling
edge after it was loaded, half a cycle early, and hold it until stage 7 takes it.
Stage 7 sees a different word only when two bank reads pass in consecutive
cycles. In every run that happens once, at a cluster re-alignment, and the first
read of such a pair belongs to a vertex crossing that the top sends as not
written. Runs of ``reframe`` with vertex offsets 0, 1 and 2 on the mutated
netlist all passed. This is our reading of the schedule, not a proof.

The table read enable
---------------------

Mutant 95 holds the table's ``A_REN`` high. The kit model ignores it while
``A_MEN`` is low. During a write it also copies the written word to ``A_DOUT``,
but the table port takes one access a cycle, so that word reaches the output flop
only after the data of the access before it has been used. Reads and lookups see
the same words as before.

The tile's output flops
-----------------------

The top's gather register takes the tiles' partial results only in the cycle in
which tile 0's ``pr_valid`` is high, right after the ``pr_`` flops load, and it is
reset together with the tiles. Mutant 109, whose output flops also load in
every other cycle, and mutant 92, whose ``pr_valid`` holds its value from an
asynchronous reset until the next clock edge, therefore change no pin of the top.

The tile bench ``tests/unit/tof_tile_tb.sv`` drives the tile's own ports and
checks ``pr_valid``, ``pr_hit``, ``pr_chi2``, ``pr_slot`` and ``pr_resid`` at every
falling edge against the last crossing loaded (or the reset values). Its
reference uses the model's ``hypothesis`` function. Vertices are drawn from four
per crossing, so equal chi2 values are common (about 570 of 1,280 lane results
hold a tie), and fixed patterns cover one vertex in all slots, slot 0 invalid
with slots 1 and 2 equal, slot 2 alone, no valid slot, chi2 saturated in every
slot, and slots 0 and 2 equal. The photon inputs are changed in slots 1 and 2,
and ``rst_n`` is asserted twice in the middle of the ``pr_valid`` cycle, with every
output checked before the next edge. It catches both mutants (run
``tof_tile_tb.seed=2`` in build/mutants_tile2x) and, built on the tile's
mutated netlist, fails with them:

::

   mutant 92:  ERROR at reset: pr_valid 1, expected 0
   mutant 109: ERROR hit 01 chi2 ffffffff slot 1111 resid 8002000, expected hit 00 ...

It passes under Verilator and the simulator with seeds 1 and 2. To count in
sign-off it needs these lines in the tile's configuration. An extra bench counts
for coverage and mutants but not at a release, where the tile's control figure
would be the 90% of the project bench.

::

   [[extra_bench]]
   top = "tof_tile_tb"
   files = ["tb/tof_ref_pkg.sv", "tests/unit/tof_tile_tb.sv"]
   plusargs = ["+seed=1", "+seed=2"]

Error counter saturation
------------------------

ERR_CORR and ERR_UNCORR are 16 bits and saturate at 0xFFFF. The run
``+test=saturate``, added to the top's run list, reaches both from the ports.
Raw table writes damage cells 4 and 9 with single errors and cells 33 and 71
with double errors in both lanes, the scrub stays off, and every crossing
carries a cluster in each lane. Lookups of the single-error cells count two
corrected words a crossing, until ERR_CORR has seen 65,575 events. The run then
checks that ERR_CORR reads 0xFFFF and still does 20 crossings later, that
ERR_UNCORR is 0, that STATUS[6] is set again at once after a write of 1 clears
it, and that a write clears the counter. Lookups of the double-error cells then
drive ERR_UNCORR the same way, and the run checks that it holds at 0xFFFF, that
ERR_CORR stays 0, and that after a clear it counts from 0 again. The bench's
counter check now clamps the model's count at 0xFFFF.

The run takes about 65,600 crossings (1.64 ms of simulated time, within the 3 ms
watchdog). With a copy of ``reg_file.sv`` whose ERR_CORR wraps instead of
saturating, it fails::

   ERROR ERR_CORR saturated: read 0000003a from address 07, expected 0000ffff
   ERROR ERR_CORR held: read 00000082 from address 07, expected 0000ffff

The counters sit in the top, so the run is not in the tile's list.

Bench time
----------

The machine was shared with other jobs during these runs (load average 8 to 23),
so the check times below vary by a factor of two between repeats of the same
work. The bench's own simulation time is steadier.

==========================================  ==============  ==============
Top, ``--only bench,mutants,coverage``      before (top0)   after (top3)
==========================================  ==============  ==============
bench runs, sum of simulation wall times    2.6 s           9.3 s
bench check                                 33 s            66 s
coverage check                              73 s            144 s
mutants check                               199 s           324 s
==========================================  ==============  ==============

The saturate run took 4 to 11 s in the bench and 29 to 48 s in the coverage
build, and it runs again for every survivor and for each mutant that reaches it. It
is the dearest run by far. It cannot be much shorter from the ports, because a
table lookup adds at most one word a lane to a counter in each crossing, and
each counter needs 65,535 of them.

Not done
--------

Gate-level simulation (gatesim) was not run. The saturate run there repeats
about 197,000 cycles for each start and netlist, and its time is unknown. No
survivor of the top level was answered inside sign-off. The bank upset and tile
benches have no make target yet.

Release 1.1
-----------

With the delayed veto in the RTL, ``signoff run signoff/eco/delayed_veto.toml --only
function`` (build/so_dv/function, working tree of commit ba4c33f) caught 93.3% of all top
mutants (28 of 30) and 75% of the control mutants (15 of 20), with survivors 20, 92, 95,
105, 109 and 112 of the table above. Mutant 25 is now set aside by the command's rule
for scan-mode changes. The release 1.1 sign-off (commit 45112ba) caught 96.7% (29 of
30) and 75% (15 of 20), with survivors 20, 92, 95, 105, 109 and a new control mutant,
116, in place of 112. Mutant 116 holds ``test_mode`` at 1 in the test enable of tile
1's evaluator clock gates, which, like 25 and 112, changes nothing while ``scan_en``
and ``test_mode`` are 0 as the interface requires, and its proof did not finish in the
time given. No mutant was drawn on the new lines of ``reg_file`` or ``out_stage``, so the
bench's checks of CTRL[2] were tried against broken copies of the RTL instead, each in a
scratch folder.

==============================================  ==========================================
Copy                                            Caught by
==============================================  ==========================================
veto on lane 0 only                             ``reframe``
veto ignores status bit 0                       ``reframe``, ``settings``, ``cfg_reset``,
                                                ``sparse``
veto keyed on status bit 3                      ``reframe``
CTRL[2] not readable                            ``settings``, ``core_reset``,
                                                ``cfg_reset``, ``sparse``
veto not cleared by the core reset              ``core_reset``
veto 20 or 28 cycles late                       caught
veto 12 cycles late                             not caught
CTRL write with bit 2 also clears the run       nine runs, the release probe of
enable                                          ``settings`` among them
CTRL[2] can no longer be cleared                ``settings``, ``reframe``
==============================================  ==========================================

The late veto passes because the pins show a write only between ``reg_req`` and
``reg_ack``, about 13 core cycles apart, and the bench lets each result in that window
use either value. The C+2 of the specification rests on the RTL and on the equivalence
of the changed netlist with it.

Release 1.2
-----------

The clock gates changed the top's RTL, so the sign-off command drew anew. The release
run of commit 84090d4 caught 93.3% of all top mutants (28 of 30) and 70% of the control
mutants (14 of 20), both at or above their bars, with survivors 20, 25, 90, 93, 104,
108, 111 and 115. The recording run before it, on the same RTL, also left mutant 9
alive (90%, 27 of 30). The tile's draw did not move (96.7% and 90%, survivors 9, 92
and 109 as in release 1.1).

=====  =======  ==========================================  ==================================================
No.    Group    Change                                      After
=====  =======  ==========================================  ==================================================
9      all      first stage of copy 0 of the core reset     masked by the vote of three copies by design; the
                synchronizer stuck at 1                     reset-upset unit test checks that no single copy
                                                            resets or holds the core
20     all      clock of a lane memory stage gate inverted  as release 1.1's mutant 20 (see "The inverted gate
                                                            clock of lane_mem stage 6")
25     all      ``test_mode`` stuck at 1 in a tile gate's   changes nothing while ``scan_en`` and
                test enable                                 ``test_mode`` are 0, as the interface requires
90     control  double-error flag of the bank decode        reached only by the bank-upset unit test
                stuck at 0                                  (``make unit-bank-upset``)
93     control  scrub read stuck at 1 in the table's read   the SRAM-reset unit test now checks the SRAM
                enable                                      enables at every edge and fails on this change
                                                            (``make unit-sram-enable-fault``)
104,   control  ``vx_first`` stuck at 1 as the load         as release 1.1's 105 and 109: the photon registers'
108             condition of tile 1's photon registers      clock gate already has ``vx_first`` in its enable,
                                                            so nothing changes while the gates are not forced
                                                            open
111,   control  ``scan_en`` or ``test_mode`` stuck in the   as 25
115             test enable of tile gates
=====  =======  ==========================================  ==================================================

Mutant 93 is the only one that got a new test. No mutant fell on the new gates' enables;
a copy with the bank gate's enable inverted passes the bench and fails the proof of the
gated netlist against the ungated one (row W8 of the design review).

Release 2.0, three lanes
------------------------

At three lanes the draw changed with the netlist. The release run of commit 781a84d
(``runs/release_2_0.rst``) judged the tile by the project bench alone, as the release
bars ask, and the top by the project bench.

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    96.7% 29/30  75% 15/20     25; control 92, 93, 97, 105, 110
tof3_tile   93.3% 28/30  90% 18/20     9, 28; control 92, 97
==========  ===========  ============  ============================================

Each survivor, and the test that catches it or the reason that none can:

* Top 25 and tile 9 change only a tile clock gate's test enable (``scan_en |
  test_mode``), which the bench holds at 0. The scan shift check drives it, but does
  not capture through the gated registers (a weakness listed in the integration notes).
* Top 92 stops lane 1's bank decoder from flagging a double error. The datapath writes
  every bank word with a fresh code, so no port can make one. ``make unit-bank-upset``
  flips bits in the SRAM model's array and fails on this mutant; it runs in ``make
  signoff``, not in the sign-off command's draw.
* Top 97 holds lane 0's table read enable at 1. The SRAM enable check of the bank-upset
  and SRAM reset unit benches fails on it.
* Top 93, 105 and 110 let tile 1's photon registers load without ``vx_first``. Their
  clock gate opens only with ``vx_first``, so the mutated condition changes nothing that
  a port can see.
* Tile 28 (lane 2's ``out_slot`` never reset), tile 92 (``pr_valid`` never reset) and
  tile 97 (lane 2's ``slot_one`` stuck at 1) are caught by the tile's own bench
  (``tests/unit/tof3_tile_tb.sv``), an extra bench of the tile's configuration, with which
  the tile's function run catches 96.7% and 100%. The top samples the tile's outputs
  only in their valid cycles, so the project bench does not see them.

Release 2.1
-----------

The evaluator change moved the tile's squarer into E9 and the draw changed with the RTL.
The recording run of the release 2.1 layouts (the sign-off runs behind
``runs/signoff.csv``) judged both levels by the project bench alone, as the release
bars ask.

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    93.3% 28/30  75% 15/20     9, 25; control 92, 93, 97, 105, 110
tof3_tile   93.3% 28/30  90% 18/20     9, 28; control 92, 97
==========  ===========  ============  ============================================

The release run of commit 0f90628 (``runs/release_2_1.rst``) gave the same draw and the
same survivors but top 9, which it caught: top 96.7% (29/30) and 75%, tile 93.3% and 90%.

The tile's survivors are those of release 2.0 at the same numbers, and its own bench
(``tests/unit/tof3_tile_tb.sv``) catches 28, 92 and 97 again. The top's 25, 92, 93, 97,
105 and 110 are release 2.0's survivors and keep their reasons above. One is new:

* Top 9 holds stage 1 of copy 0 of the core reset's three voted synchronizers at 1.
  The vote of the other two copies releases and asserts the core reset as before, so
  no port sees it, which is what the triplication is for. ``make unit-reset-upset``
  checks that an upset of one copy leaves the vote unchanged, so it is built to pass on
  such a fault; it was not run on this mutant. It survived the recording run and was
  caught in the release run, as release 1.2's mutant 9 was; what the bench sees of it
  was not traced.

Release 2.2
-----------

The self-test and the scan-capture change moved the RTL of both levels, and the draws
changed with it. The release run of release 2.2 (``runs/release_2_2.rst``) and the
recording runs before it (``runs/release_2_2_closure.rst``) gave the same draws and
survivors, both levels judged by the project bench alone:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   90% 18/20     control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     27; control 92, 97
==========  ===========  ============  ============================================

The command set aside top control mutants 93, 102, 110 and 114 by its own rule (each
changes only an SRAM's idle pins, unused reads, the order of words or scan mode) and
drew others in their place.

* Top 92 stops lane 1's bank decoder from flagging a double error, as release 2.0's 92:
  no port can make a double error in a bank word, and ``make unit-bank-upset`` flips
  bits in the SRAM model's array and catches it.
* Top 98 holds lane 0's ``scrub_read_now`` at 1 in the table's read enable, so the
  table is read in every cycle. ``make unit-sram-enable-fault`` plants the same change
  (the table's read enable held at 1, in every lane) and the SRAM reset bench's check of
  the enables at every edge fails on it; it ran and failed as expected on this release's
  RTL. The bench does not see it, since a read with no use changes no port.
* Tile 27 (lane 2's ``out_slot`` never reset), 92 (``pr_valid`` never reset) and 97
  (lane 2's ``slot_one`` stuck at 1) are release 2.1's tile survivors 28, 92 and 97
  under the new draw's numbers, with the same descriptions; the tile's own bench
  (``tests/unit/tof3_tile_tb.sv``) was built to catch them and was not run on this draw.

No mutant of the self-test's new logic survived at the top. Mutants in the fail-reporting
logic can be caught only by the unit fault bench (``make unit-bist-faults``), since the
project bench cannot plant SRAM faults.

Release 2.3
-----------

The top's RTL gained the clock gates of the power plan (rows PW1 to PW4); the tile's is
release 2.2's. The first top run of the new RTL (trial P1's, with the side pipe as an
unpacked array behind nine clocks) caught only 12 or 13 of 20 control mutants: the
command's prover could not model the array, which synthesis kept as a memory with
several write clocks, so it proved no survivor equivalent and set none aside. With the
side pipe as one packed vector the prover runs again, and the record run of release
2.3's commit draws and judges as release 2.2 did, by the project bench alone:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   90% 18/20     control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     27; control 92, 97
==========  ===========  ============  ============================================

The survivors are release 2.2's and are answered as above. None of the draw falls on a
new gate. A mutant that holds a new gate's enable at 1 would be release 2.2's circuit and
change no output; ``make unit-gates-fault`` plants that change for each of the seven
gate groups and the gate benches' hold check fails on each.

Release 2.4
-----------

The RTL and the bench are release 2.3's. The recording run of release 2.4's layouts
(``make -j3 signoff SIGNOFF_FLAGS=--record`` of commit ab6a938 with its views) drew and
judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    96.7% 29/30  90% 18/20     9; control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     by the project bench alone, as release 2.3
==========  ===========  ============  ============================================

Control mutants 93, 102, 110 and 114 were set aside by the command's rule and redrawn.
Top 92 and 98 are release 2.3's survivors and are answered as above. Top 9 is new in this
draw: the first stage of copy 0 of the core's reset synchronizer stuck at 1. That copy
then releases one edge early and cannot be cleared by an upset, and the vote of the other
two copies hides both at the pins, which is what the triple vote is for. The reset-upset
bench catches it: ``make unit-reset-upset-stuck-fault`` holds that stage at 1 by force, as
the mutant does, and the bench fails where it strikes that stage (``held core copy 0
stage1: copy outputs seen low 000, upset copies 001 (upset not applied)``, 34 errors in
48 cases), while ``make unit-reset-upset`` passes on the design.

Release 2.5
-----------

The RTL, the bench and the netlists are release 2.4's; only the fill changed. The release
run of commit f8f4436 drew and judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   90% 18/20     control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     by the project bench alone, as release 2.4
==========  ===========  ============  ============================================

Top mutant 9 (copy 0 of the core reset synchronizer's first stage stuck at 1), which
survived release 2.4's draw, was judged equivalent in this one, as the vote hides it at the
pins; the reset-upset bench's fault run for it stays in ``make unit-faults``. Control mutants 92 and 98 survive as before and are caught by
``unit-bank-upset`` and ``unit-sram-enable-fault``.

Release 2.6
-----------

The RTL, the bench and the netlists are release 2.5's. The release run of commit 55e9774
drew and judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    96.7% 29/30  90% 18/20     all 9, control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     by the project bench alone, as release 2.5
==========  ===========  ============  ============================================

Top mutant 9 survived, as in release 2.4's draw, where release 2.5's judged it equivalent.
The reset-upset bench catches it (``make unit-reset-upset-stuck-fault``), and control
mutants 92 and 98 are caught by ``unit-bank-upset`` and ``unit-sram-enable-fault``.

The release run of commit cfbe161, whose RTL, bench and netlists are the same, drew and
judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   90% 18/20     control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     by the project bench alone, as release 2.5
==========  ===========  ============  ============================================

Top mutant 9 was judged equivalent in this draw, as in release 2.5's. Control mutants 92 and
98 survive as before and are caught by ``unit-bank-upset`` and ``unit-sram-enable-fault``.

Release 2.7
-----------

The top's RTL gained the register bridge's three flops; the tile's and the bench are
release 2.6's. The release run of commit 4cf1ab1 drew and judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   90% 18/20     control 92, 98
tof3_tile   96.7% 29/30  90% 18/20     27; control 92, 97
==========  ===========  ============  ============================================

The top's draw has one mutant in the bridge's held address (mutant 0, caught) and none in
its new flops. Top mutant 9 was judged equivalent again, and the survivors are release
2.6's, answered as above. The record run before it, on the same RTL and without the release
bars, also counted the tile's own bench and judged the tile's draw at 100% and 100%.

Release 2.9
-----------

The top's RTL gained the lanes' table write registers, the register file's staged command
and the crossing control's port phase; the tile's and the bench are release 2.8's. The
release run of commit 417c0b2 drew and judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   85% 17/20     control 92, 98, 101
tof3_tile   96.7% 29/30  90% 18/20     27; control 92, 97
==========  ===========  ============  ============================================

The top's three survivors are release 2.8's under new numbers or lines: 92 (``syndrome !=
'0`` stuck at 0 in lane 1's bank decoder), 98 (``scrub_read_now`` stuck at 1 in
``table_ren``, now at ``rtl/lane_mem.sv`` line 355) and 101 (release 2.8's 102, ``core_done``
inverted in the bridge's acknowledge). ``make unit-bank-upset``, ``make unit-sram-enable-fault``
and ``make unit-reg-reset-read-ack-fault`` catch them as before. Control mutants 93, 102, 111
and 114 were set aside by sign-off's rule and drawn again. The tile's survivors are release
2.8's. The record run of commit 57d3b60 drew the same at the top, but its tile draw caught
30 of 30 and 20 of 20, so the record and release runs draw the tile differently.

Release 2.8
-----------

The top's RTL gained the register bridge's load check (four flops); the tile's and the
bench are release 2.7's. The release run of commit b11fe82 drew and judged:

==========  ===========  ============  ============================================
Level       All          Control       Survivors
==========  ===========  ============  ============================================
tof3_top    100% 30/30   85% 17/20     control 92, 98, 102
tof3_tile   96.7% 29/30  90% 18/20     27; control 92, 97
==========  ===========  ============  ============================================

Control mutant 102 is new: ``rtl/reg_bridge.sv`` line 171, ``core_done`` inverted in
``core_done & answered``, the acknowledge's set over an access that the core repeats with
the word already kept. By reading the bridge, the change matters only while ``answered``
is set and ``ack`` is low with the request still up, which happens only after a core reset
that cut an acknowledged access, and the locked bench does not reach that case. ``make
unit-reg-reset-read-ack-fault`` runs the bridge with that change: its read bench checks that
every acknowledge follows the core's answer to the request, and fails with 1,198
acknowledges before the answer. Top mutant 9 was judged equivalent again, and 92 and 98 are
answered as above. The record run before it on the same layout judged the same draw.
