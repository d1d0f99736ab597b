Three-lane testbench
====================

The macro now has three photon lanes (``N_LANES = 3`` in ``rtl/tof_pkg.sv``), so each
crossing keeps its three most energetic clusters, the top holds six SRAMs, the result
is 120 bits (36 per lane, 8 of crossing number and 4 of status) and ID reads
0x544F4613. The latency stays 20 cycles. The RTL is lane-parameterized and we changed
none of it. This record covers the model tests, the project bench, the unit benches and
the function checks of both levels at three lanes, run on the working tree over commit
61b39f2 with the renamed modules ``tof3_tile`` and ``tof3_top`` and the vectors that
``model/gen_cases.py`` wrote at three lanes.

The project bench passed its twelve runs at three lanes before any change, because the
reference model and most procedures already loop over ``LANES``. What did not hold were
the places where a lane number or a word width was written out, and those let lane 2 go
untested. The veto unit bench is the plain case. Its random result word was 96 bits, so
lane 2's delayed bit (bit 106) was always 0, and a copy of ``out_stage.sv`` that never
vetoes lane 2 passed it::

   release 1.2 bench, lane 2 never vetoed:  VETO TIMING PASS
   three-lane bench, same RTL copy:         write 0 of 1 in cycle C = 119, result at C+4:
                                            delayed bits 100, expected 000 from the new value 1
                                            VETO TIMING FAIL

Changes against release 1.2
---------------------------

From ``git diff 84090d4 -- tb tests/unit tests/*.sv tests/test_model.py``. The module
renames (``tof_top`` to ``tof3_top``, ``tof_tile`` to ``tof3_tile``, the tile bench's
file and module to ``tof3_tile_tb``) came with the RTL, in every bench that
instantiates them and in the first-line comments. No check was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - File
     - Change
     - Reason
   * - ``tests/test_model.py``
     - Merge ties keep three words, with a fourth 900 dropped, a tie across lanes 1 and
       2, and a new tie for lane 2 alone. The layout test checks 120 bits, status at
       [119:116], crossing at [115:108], and lanes 0, 1 and 2 by place. The cycle runs
       carry a third cluster, and their hex strings and delayed bits include lane 2
       (bits 34, 70 and 106). A new test damages lane 2's table alone.
     - The tests were written for two lanes, and 15 of them failed at three.
   * - ``tb/tof_ref_pkg.sv``
     - Corrected and uncorrectable words are also counted by lane, for each result
       that matches.
     - The counters are sums over the lanes, so a bench could pass with lane 2 never
       damaged or never read.
   * - ``tb/tof_bench_pkg.sv``, ``ecc``
     - Lane 2's damaged words at addresses 1 and 2 are read back after the raw writes,
       and the lookups must find a corrected word in every lane and an uncorrectable
       one in lanes 0 and 2.
     - The raw writes damage every lane, but only lanes 0 and 1 were read back before
       the scrub.
   * - ``tb/tof_bench_pkg.sv``, ``bank_upset`` (run by ``make unit-bank-upset``)
     - The 12 upsets go to lane ``i % LANES``. Upsets 3, 7 and 11 also hit the next
       lane of the same bank word, and upset 11 every lane of it. The address is taken
       once for each group. Every lane must then show both kinds of error.
     - The lanes were the literal list ``{0, 1, 0, 1, ...}`` and the pair was
       ``1 - lane``, so lane 2 was never upset. The address was read again for the
       second lane and could move to the next crossing.
   * - ``tb/tof_bench_pkg.sv``, ``saturate``
     - Both phases must show errors in every lane. The comment says every lane.
     - The run damages every lane, but only the sums were checked.
   * - ``tests/unit/veto_timing_tb.sv``
     - The random result word fills all ``RES_W`` bits, every lane's delayed bit is set,
       cleared by the veto and compared in the window around a write.
     - Lane 0 and lane 1 were named, and the word was 96 bits wide.
   * - ``tests/unit/bank_upset_tb.sv``
     - A bound check on every SRAM stops the run when an access both reads and writes,
       or an enable is high without ``A_MEN``.
     - It catches mutant 97 below in the project bench's traffic, which the SRAM reset
       unit bench already caught with its own pin checkers.

Nothing else in the bench assumed two lanes. The test that TBL_SEL 3 is rejected still
holds (lanes 0 to 2 are accepted), ``LANES < 4`` still guards the read-back check, and
table loads, the release probe, the veto counts and the tile bench loop over the lanes.
``tests/reset_x_tb.sv`` takes ID and the tile widths from the package, and
``tests/scan_dut_*.sv`` have five and one chains whatever the lane count.

Runs
----

Every run below passed. The function runs of each pair ran with their two levels at
the same time (first pair) or one after the other as the test command runs them
(second pair, with nothing else on the machine).

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Command (output folder under build/fn/)
     - Result
     - Time
   * - ``python3 -m pytest -q tests/``
     - 121 passed, 76 of them in ``tests/test_model.py``
     - 10 s
   * - ``signoff run signoff/tof3_top.toml --only design,bench`` (top_bench)
     - PARTIAL, 2 passed
     - 42 s
   * - ``signoff run signoff/tof3_tile.toml --only design,bench`` (tile_bench)
     - PARTIAL, 2 passed
     - 44 s
   * - ``signoff run signoff/tof3_top.toml --only lock,design,bench,mutants,coverage``
       (top_function, top_function_seq)
     - PARTIAL, 5 passed
     - 291 s, 254 s
   * - ``signoff run signoff/tof3_tile.toml --only lock,design,bench,mutants,coverage``
       (tile_function, tile_function_seq)
     - PARTIAL, 5 passed
     - 146 s, 124 s
   * - ``make unit UNIT_OUT=build/fn/unit``
     - 5 of 5 pass
     - 18 s
   * - ``make unit-faults UNIT_OUT=build/fn/unit``
     - 4 of 4 fail as intended
     - 23 s
   * - ``make build/fn/checks/reset_x/rtl.txt CHECKS_OUT=build/fn/checks`` and
       ``make reset-x-faults RESET_X_FAULT_RUNS=rtl CHECKS_OUT=build/fn/checks``
     - RESET X PASS twice on the RTL, both faults fail
     - about 10 s

The two function runs take 378 s one after the other, against the 20 minutes of the
whole test command. The workload run of the top bench gives::

   workload: 1026 results, 1024 equal to the expected file
   crossings measured: 1024
   FIGURE latency_cycles 20
   FIGURE latency_spread_cycles 0
   FIGURE cycles_per_decision 3.000

Every one of the 1,024 crossings took 20 cycles. The unit benches report::

   bank upsets: errors by lane, corrected / uncorrectable: lane 0 4 / 1 lane 1 4 / 2 lane 2 1 / 4
   SRAM RESET PASS (480 resets)
   RESET UPSET PASS (48 cases)
   VETO TIMING PASS

The top bench's ``ecc`` and ``saturate`` runs report::

   lookups of damaged words: errors by lane, corrected / uncorrectable: lane 0 6 / 9 lane 1 9 / 0 lane 2 9 / 11
   single and double errors: errors by lane, corrected / uncorrectable: lane 0 22061 / 21932 lane 1 22061 / 21932 lane 2 22061 / 21932

Mutants and coverage
--------------------

Release 1.2's figures are those of ``runs/mutants.rst`` (build/ci_check_top and
build/ci_check_tile). The bars are 85% of all mutants and 70% of the control mutants.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Three lanes
   * - Top, all mutants
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - Top, control mutants
     - 75% (15 of 20)
     - 75% (15 of 20)
   * - Tile, all mutants (project bench alone)
     - 96.7% (96.7%)
     - 96.7% (93.3%)
   * - Tile, control mutants (project bench alone)
     - 100% (90%)
     - 100% (90%)
   * - Top, lines and branches
     - 100%, 98.4%
     - 100% (734), 98.4% (247 of 251)
   * - Tile, lines and branches
     - 100%, 92.3%
     - 100% (132), 92.3% (36 of 39)

The draw moved with the three lanes, so the numbers differ from release 1.2's, but the
survivors are of the same kinds.

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

   * - No.
     - Level
     - Change
     - Why it survives
   * - 25
     - top
     - tile 0 lane 0 evaluator gate 10, test enable stuck at 1 (``tof3_tile.sv:45``)
     - Not reachable, because the stage is qualified by its valid bit.
   * - 92
     - top
     - lane 1 bank decoder never flags a double error (``secded_decode.sv:56``)
     - No port can damage a bank word. The bank upset unit bench catches it.
   * - 93, 105, 110
     - top
     - tile 1 photon registers of lanes 2, 0 and 1 load without ``vx_first``
       (``tile_in.sv:73``)
     - Not reachable, because the clock gate's enable already holds ``vx_first``.
   * - 97
     - top
     - lane 0 table ``A_REN`` stuck at 1 (``lane_mem.sv:283``)
     - Reads see the same words. The SRAM enable checks of both unit benches catch it.
   * - 9
     - tile
     - ``scan_en`` inverted in the test enable (``tof3_tile.sv:45``)
     - Not reachable, as 25.

The tile's mutant 28 (lane 2 ``out_slot`` never reset in ``tile_best.sv:70``) is caught
by the tile bench alone, which is why the tile's all-mutants figure by the project bench
fell to 93.3%. The top samples the tile's outputs only in their valid cycle, as with
release 1.2's mutant 92 of the tile.

We checked 92 and 97 outside sign-off. On the top's mutated netlist of
build/fn/top_function, the bank upset bench passes with no mutant and fails with 92::

   ERROR bank upsets: ERR_UNCORR 5, expected 4
   ERROR bank upsets: no uncorrectable word in lane 1

With ``patch_rtl.py table_read_always``, the change of 97 in every lane, it stops at
the first idle cycle::

   bank_upset_tb.bench.dut.g_lane[0].u_lane_mem.u_table.u_macro.u_enable_check: A_MEN 0 A_WEN 0 A_REN 1

A scratch copy of ``signoff/tof3_top.toml`` with the bank upset bench as an extra bench
(build/fn/trial_function, 313 s) catches both, and the top's control figure rises to 85%
(17 of 20). It needs these lines in the top's configuration. An extra bench does not
count at a release, where the top stays at 75%.

::

   [[extra_bench]]
   top = "bank_upset_tb"
   files = ["tb/tof_pins.sv", "tb/tof_ref_pkg.sv", "tb/tof_bench_pkg.sv", "tb/tof_tb.sv",
            "tests/unit/bank_upset_tb.sv"]
   plusargs = ["+test=bank_upset"]

In that trial the proof of the top's mutant 9 (copy 0 of the voted core reset
synchronizer, first flop stuck at 1) did not finish, so it counted as a survivor and
the all-mutants figure read 93.3%. The two other top runs proved it in 12 and 15 s,
against a limit of 28 s of processor time, so the figure can move by one mutant from
run to run.

Not run
-------

No layout, gate-level simulation, scan shift or netlist run of ``reset_x_tb`` was made,
so ``tests/scan_dut_*.sv`` and the netlist runs of ``tests/reset_x_tb.sv`` are checked
by reading only. The bank upset and veto timing benches ran under the project's
simulator alone. The extra bench above is a trial and is not in the top's
configuration.
