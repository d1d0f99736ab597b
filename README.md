# Amboseli-TOF

Amboseli-TOF is the photon time-of-flight vertex trigger of a radiation-tolerant
Level-1 trigger ASIC, built as a hard macro in IHP SG13G2. In every 40.08 MHz bunch
crossing it keeps the three most energetic photon clusters of its sector, holds them
until that crossing's vertices arrive from the track trigger (up to 160 crossings
later), tests each photon against up to twelve vertices by time of flight, and sends
a 120-bit result east with each photon's best vertex and a delayed-photon flag. The
core runs at 120.24 MHz, three cycles per crossing. The macro `tof3_top` holds four
hardened evaluator tiles `tof3_tile` of three evaluators each, six SRAMs and the
top-level logic.

![Routed three-lane top: SRAM column west, tile quad east, spine between the tile rows](doc/images/tof3_top.png)

The picture is the routed top (`make top-picture`, supply mesh and fill hidden),
`doc/images/tof3_top_fill.png` the filled top from its GDS with a crop at the corner of tile
2, lane 0's table and the empty memory column in `doc/images/tof3_top_fill_crop.png` (Metal2
fill pink, Activ fill green, TopMetal1 straps and fill as outlines), `doc/images/tof3_tile.png`
one routed tile (`make routed-picture`), and `doc/images/tof3_top_congestion.png` the top's
global routes. The specification, interface, integration notes, review table and release
notes are in `doc/`, and the run records in `runs/`.

Release 2.5 is release 2.4's macro delivered filled: both levels meet the kit's density
rules on their own, global and in every 800 um window, and sign-off runs the kit's density
deck on both (fill plan `runs/fill_plan_2_5.rst`, review rows FL1 to FL12, trials
`runs/fill_trials_2_5.rst`). Each level fills itself in a stage of its flow after the filler
cells: Metal1 to Metal5 from the merged layout's room for fill, kept 1 um from clock wires
and from the nets of the paths nearest the speed grade and off them above and below,
TopMetal1 and TopMetal2 in columns between the supply straps, and Activ in the top's empty
memory column and die margin. The RTL, the function, the latency, the outline, the pins,
the views, the operating clock and the speed grade are release 2.4's, and the layout is
release 2.4's up to the fill, so it is a drop-in for release 2.4; the top's LEF closes
TopMetal over its fill. Sign-off's extraction leaves the fill out, so its timing, power and
drop figures are those of the layout without fill; `make fill-timing` times both levels
with the fill taken as ground and meets every bound (`doc/integration.rst`, section Metal
fill and density).

Release 2.4 is commit f33e639 (`runs/release_2_4.rst`): release 2.3's macro closed at a
speed grade 10% above the operating clock. Setup is met at 132.26 MHz (7.560 ns) at the slow
corner with 5% OCV and the 250 ps setup uncertainty, at both levels and in the flat run,
which is a setup slack of at least 0.756 ns at the operating period of 8.316 ns. The grade
is a margin for the slow-down of the cells by total ionizing dose and aging, which the kit's
corners do not model. We make no claim of how much that slow-down is.
Release 2.3 (commit 67db899), release 2.2 (commit 092445c), release 2.1 (commit 0f90628),
release 2.0 (commit 781a84d) and the two-lane releases 1.0 to 1.2 (`tof_top`, 84-bit
result, four SRAMs) stay buildable from their commits.

## Targets and results

Every release 2.4 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit f33e639 from a clean checkout (`runs/release_2_4.rst`): the sign-off
runs `signoff_tile_full`, `signoff_top_full` and `signoff_top_selftest` (the self-test's
activity, power and IR only) and the project's own checks on the same layouts. The
sign-off runs with `--record` of the same layouts before it gave the same figures.
Release 2.3's come from its release run of commit 67db899 (`runs/release_2_3.rst`).

| Target | Limit | Release 2.4 | Release 2.3 |
|---|---|---|---|
| Speed grade: setup at 7.560 ns, slow corner, func (goal `setup_slack_func_slow_ns`) | +0.756 ns or more at 8.316 ns at each level | tile +0.815 ns, top +0.880 ns | tile +0.442 ns (missed), top +0.908 ns |
| Setup at slow corner with OCV, func and shift | +0.20 ns or more at each level | tile +0.815 ns, top +0.880 ns | tile +0.442 ns, top +0.908 ns |
| Hold at fast corner | 0 ns or more | tile +0.062 ns, top +0.100 ns | tile +0.036 ns, top +0.067 ns |
| Flat timing, every group | setup and hold met at both corners, setup +0.756 ns or more on every group at the slow corner | met (`make flat-timing`; least setup +0.880 ns, top group, slow; least hold +0.091 ns, input group, fast) | met; least setup +0.442 ns, tile group |
| Macro power, sustained workload, no self-test (goal) | 56.0 mW at most | 52.80 mW (tiles 29.29 mW, SRAMs 5.43 mW, top cells 18.08 mW) | 52.61 mW (tiles 29.59 mW, top cells 17.58 mW) |
| Power at the self-test's activity | no higher than release 2.2's 128.1 mW | 123.4 mW | 123.4 mW |
| Outline and pins | release 2.3's, pin assignment files unchanged | 2599.51 by 1999.62 um (5.198 mm2), tile 724.32 by 854.28 um; both pin assignment files unchanged, held by the pin check; supply sources and the rails' rule kept | the same |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Tile placed cells, fill apart | 27,397 at most (5% over release 2.3's) | 26,516 of 22,651 synthesized | 26,092 of 22,807 |
| Top placed cells, fill apart | 23,303 at most (5% over release 2.3's), and 1.512 x synthesized (`make signoff-cells`) | 22,340 of 15,400 synthesized (ratio bound 23,284) | 22,193 of 15,127 |
| Static IR drop, sustained workload | tile 1%, top 2% | tile 0.035%, top 0.294% | tile 0.037%, top 0.287% |
| Static IR drop at self-test activity | top 2% | 0.674% | 0.670% |
| Current density | within the DC limits at both activities | pass: tile worst 9.0% of its limit; top worst 33.2% on the sustained workload and 52.2% at self-test activity | pass: tile 9.7%, top 27.9% and 54.8% |
| Global route, tracks over adjusted capacity | release 2.2's 1,256 at most | 292 (203 gcell edges, none short of tracks) | 918 |
| Scan shift | every flop on a chain but the spares | tile 2,566 flops on one chain; top chains 0 to 3 of 3,762, 3,761, 3,761 and 3,762 flops and chain 4 of 88, shift passes on all six | the same |
| Scan capture through the clock-gate enables | every enable stuck at 0 and 1 seen, or named with its cause | top 175 of 188 seen (94 gates), the 13 unseen listed with their cause (`make capture-check`); tile 73 of 86, 13 listed | the same |
| SRAM self-test | passes fault-free on the final netlist; each planted fault found | bench self-tests pass in sign-off's gate-level runs; 26 fault runs pass (`make unit-bist-faults`) | the same |
| Four-state reset | no unknown control output | passes | passes |
| Outputs against release 2.3, cycle for cycle | unchanged on the locked bench | the RTL is release 2.3's; the locked bench passes unchanged; `make formal-gates` as in release 2.3 | against release 2.2: bench and `make formal-gates` |
| Mutants (all / control) | 85% / 70% with the release bars | top 96.7% / 90% (survivors 9; control 92, 98), tile 96.7% / 90% | top 100% / 90%, tile 96.7% / 90% |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars | the same |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars | the same |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | the same |
| `clk` pin and insertion delay (slow) | beside release 2.3's | 10.8 fF; 1.113/2.530 ns | 10.7 fF; 1.126/2.410 ns |
| ECO stage | drilled on the routed top | `eco/spare_pair` written again for this top: 14 groups pass, planted fault caught | the same |

## What is closed and what is open

Closed: release 2.4 at commit f33e639, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars and the locked speed-grade goal met at both levels from one clean
`make signoff`, and the project's own checks passing on the same layouts; the timing
plan with release 2.3's paths by class and the flow's estimate by stage
(`scripts/speed_paths.py`, `make stage-slack`); the fresh review's rows SP1 to SP8, each
with its fix; the trials T1 to T3, among them the tile tree whose latency moved the top's
hold repair; flat timing held to the grade on every group.

Open:

- The locked goal names its figure `setup_slack_func_slow_ns`, which sign-off measures
  only where the slow corner is named `slow`. Both levels' configurations now name the
  corners by role (`signoff/corners.toml`, the same Liberty and RC as the kit's corners),
  so the goal is judged. Under the kit's corner names the figure is
  `setup_slack_func_slow_1p08V_125C_ns` and the goals check stops on the missing figure.
- The tile keeps 0.059 ns over the grade, on `vx_first` into the photon registers of
  `tile_in`; the datapath stages keep 0.23 ns or more.
- Top mutant 9 (copy 0 of the core reset synchronizer's first stage stuck at 1) survives
  the project bench, because the vote hides it at the pins; the reset-upset bench catches
  it (`make unit-reset-upset-stuck-fault`). Top control mutants 92 and 98 survive as in
  release 2.3 (`runs/mutants.rst`).
- Synthesis at 7.2 ns did not build parallel-prefix adders; the grade came from the
  layout's sizing and buffering. Why the synthesis kept its carry chains was not traced.
- `make formal-gates-strict` fails, as in release 2.3: from any power-up state, one lane
  memory's `tbl_rdata` and mismatch flags differ from release 2.2's at the first edge;
  that this holds at the macro's pins is reasoned, not proved (`tests/formal/README.rst`).
- The input ports' 0.1 ns hold margin in the flow stays (`runs/clock_correlation_2_3.rst`).
- The SRAM capture gates' twelve stuck-at faults are not seen by the capture check and
  are listed with their cause (`tests/capture_accepted_top.txt`).
- From releases 2.2 and before, still open: the bench's busy-length check resolves about
  4 cycles from the register port; the flag groups of the capture check are seen by
  random patterns; sign-off's RTL comparison rests on random cycles for the `bank_din`
  and `table_din` points; the parasitics come from the kit's one extraction rule set;
  the locked cell ceilings read as the
  planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 13 minutes 57 seconds (837 s) from a clean checkout of commit ab6a938
(release 2.4's flow and configuration, before its records) with an empty environment,
with a recording sign-off run beside it, and 8 minutes 4 seconds (484 s) from a clean
checkout of commit 0fc56f9 (release 2.4's record) on an otherwise idle machine.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, runs power and IR on the top at the self-test's
activity, signs off the ECO drill, runs the stricter antenna deck and the project's own
checks (the capture check, the SRAM fault runs, the clock gates' unit benches, the
bounded equivalence against release 2.2 and current density at both activities among
them), and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0, 32 minutes 46 seconds for release 2.1, 36 minutes 3 seconds for commit 33ee500 and
22 minutes 5 seconds for release 2.2 (commit 092445c), 36 minutes 37 seconds for release 2.3 and 30 minutes 58 seconds for release 2.4. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
rules instead of the committed assignment, to write a new one with
`scripts/pin_assignment.py`; `scripts/pin_retarget.py` moves an assignment to a new
outline in order, and `scripts/outline_plan.tcl` gives both outlines and the column
stack from the tile's cell area. `make handoff-all` builds the
hand-off views of both levels (`handoff/README.rst`), `make top-causes` traces the top's
repair buffers, diodes and ties to their causes, and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).
`make top-power-estimates` gives the flow's own power estimate of each saved top stage
with a sign-off run's activity, and `scripts/power_regions.py` splits a sign-off run's
power of the top by unit, region and kind (`runs/power_plan_2_3.rst`).
`scripts/speed_paths.py --timing RUN/timing/MODE/CORNER` groups a sign-off run's setup
paths under a bound by class, and `make stage-slack SLACK_ENDPOINTS=FILE` gives the flow's
own estimate of chosen tile endpoints at placement, after the tree, at global route and on
the routed layout (`runs/speed_plan_2_4.rst`).

Releases 1.0 to 2.3 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2), 781a84d (release 2.0), 0f90628 (release
2.1), 092445c (release 2.2) or 67db899 (release 2.3) into a clean checkout with an empty
`build/`, then run `make -j3 signoff SIGNOFF_FLAGS=--release`. The lock now holds release
2.4's limits files, with the speed-grade goal, and release 2.2's bench, so every earlier
release fails the lock check against today's lock on the limits (releases 1.0 to 2.1 on
the bench too), and release 2.3's tile misses the grade. None of them was run for this
release; release 2.3's figures above come from its own release run. Release 1.1's build
applies its change by the ECO stage on release 1.0's top, which that commit still holds.
Release 1.0's bench predates the checks of CTRL[2]. The GDS checksums in release 1.0's
notes carried the date of the merge and cannot be repeated; from release 1.1 on the GDS is
written without dates. Release 2.1's configuration judges its power against 54.73 mW
without the SRAMs' access power; with it counted release 2.1 reads 57.855 mW. Release
2.2's timing views were written with the flow's old reading of the via resistances, so its
rebuild gives its own views, not release 2.3's.

The project needs the sign-off command `signoff` (1.6d), which alone decides what is
signed off, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and which step each runs are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD for pictures, flat timing, the path
classes and the antenna check, KLayout for the GDS merge and the stricter antenna deck, Verilator, Yosys
with SymbiYosys for the bounded equivalence against release 2.2, and Python 3 with pytest
and docutils.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `tof_pkg.sv` holds `N_LANES = 3` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors, own checks' benches and unit tests |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, tile and top |
| `tools/` | everything that names the four tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, integration notes, review table, release notes |
| `handoff/` | the committed text views of both levels |
| `eco/` | engineering changes, each with its edits and settings; `spare_pair` is the drill |
| `runs/` | run table and records |
