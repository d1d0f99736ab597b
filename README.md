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

The picture is release 2.3's routed top (`make top-picture`, supply
mesh and fill hidden), `doc/images/tof3_tile.png` one routed tile (`make
routed-picture`), and `doc/images/tof3_top_congestion.png` the top's global routes.
The specification, interface, integration notes, review table and release notes are in
`doc/`, and the run records in `runs/`.

Release 2.3 is commit 67db899 (figures from its release run, recorded in
`runs/release_2_3.rst`): release 2.2's macro with less power. Six groups of the top's
registers that loaded in every cycle now sit behind clock gates that open only when
their value is read (the SRAMs' capture registers, the reduction's side pipe,
best-of-four and result word, and the schedule's read tags and side entries; power plan
`runs/power_plan_2_3.rst`, review rows PR1 to PR5). The outline, pins, supply pins, tile
layout, traffic function, latency and throughput are release 2.2's, so it is a drop-in
for release 2.2. The flow's routed extraction now reads every via's resistance from the
technology LEF, which makes its clock timing agree with sign-off's
(`runs/clock_correlation_2_3.rst`).
Release 2.2 (commit 092445c), release 2.1 (commit 0f90628), release 2.0 (commit 781a84d)
and the two-lane releases 1.0 to 1.2 (`tof_top`, 84-bit result, four SRAMs) stay
buildable from their commits.

## Targets and results

Every release 2.3 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit 67db899 from a clean checkout (`runs/release_2_3.rst`): the sign-off
runs `signoff_tile_full`, `signoff_top_full` and `signoff_top_selftest` (the self-test's
activity, power and IR only) and the project's own checks on the same layouts. The
sign-off runs with `--record` of the same layouts before it gave the same figures.
Release 2.2's come from its release run of commit 092445c (`runs/release_2_2.rst`), which
a release run of commit f188a4c on this machine repeated (run r22 of
`runs/power_plan_2_3.rst`).

| Target | Limit | Release 2.3 | Release 2.2 |
|---|---|---|---|
| Macro power, sustained workload, no self-test (goal) | 56.0 mW at most (5% below release 2.2) | 52.61 mW (tiles 29.59 mW, SRAMs 5.43 mW, top cells 17.58 mW) | 58.94 mW (top cells 23.91 mW) against 59.01 mW |
| Power at the self-test's activity | no higher than release 2.2's 128.1 mW | 123.4 mW | 128.1 mW |
| Outline and pins | release 2.2's, pin assignment files unchanged | 2599.51 by 1999.62 um (5.198 mm2), tile 724.32 by 854.28 um; both pin assignment files unchanged, held by the pin check; supply sources and the rails' rule kept | the same |
| Setup at slow corner with OCV, func and shift | +0.20 ns or more at each level | tile +0.442 ns, top +0.908 ns | tile +0.442, top +0.777 ns |
| Hold at fast corner | 0 ns or more | tile +0.036 ns, top +0.067 ns | tile +0.036, top +0.079 ns |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Top placed cells, fill apart | 22,704, and 1.512 x synthesized (`make signoff-cells`) | 22,193 of 15,127 synthesized (ratio bound 22,872) | 22,093 of 15,056 |
| Tile placed cells, fill apart | 26,306 at most | 26,092 of 22,807 synthesized (release 2.2's layout) | 26,092 |
| Static IR drop, sustained workload | tile 1%, top 2% | tile 0.037%, top 0.287% | tile 0.037%, top 0.315% |
| Static IR drop at self-test activity | top 2% | 0.670% | 0.689% |
| Current density | within the DC limits at both activities | pass: tile worst 9.7% of its limit; top worst 27.9% on the sustained workload and 54.8% at self-test activity | pass: tile 9.7%, top 35.5% and 50.6% |
| Global route, tracks over adjusted capacity | release 2.2's 1,256 at most | 918 (718 gcell edges, 17 short of tracks) | 1,256 |
| Flat timing, every group | setup and hold met at both corners | met at both corners (`make flat-timing`; least setup +0.442 ns, tile group, slow; least hold +0.067 ns, top group, fast) | met |
| Scan shift | every flop on a chain but the spares | tile 2,566 flops on one chain; top chains 0 to 3 of 3,762, 3,761, 3,761 and 3,762 flops and chain 4 of 88, shift passes on all six | tile 2,566; top chains 0 to 3 of 3,760 and chain 4 of 88 |
| Scan capture through the clock-gate enables | every enable stuck at 0 and 1 seen, or named with its cause | top 175 of 188 seen (94 gates), the 13 unseen listed with their cause, the SRAM capture gates' 12 among them (`make capture-check`); tile 73 of 86, 13 listed | top 125 of 126, tile 73 of 86 |
| SRAM self-test | passes fault-free on the final netlist; each planted fault found | bench self-tests pass in sign-off's gate-level runs; 26 fault runs pass (`make unit-bist-faults`) | the same |
| Four-state reset | no unknown control output | passes | passes |
| Outputs against release 2.2, cycle for cycle | unchanged on the locked bench | the locked bench passes unchanged; `make formal-gates`: the schedule, reduction and output stage proved equal to release 2.2's by k-induction, one lane memory bounded to 20 steps from a settled start | n/a |
| New clock gates | a unit bench or assertion for each | `make unit-gates`: each gated register equals an ungated copy where it is read and holds outside its load condition; `make unit-gates-fault`: 16 patched enables each caught | n/a |
| Mutants (all / control) | 85% / 70% with the release bars | top 100% / 90% (control survivors 92, 98), tile 96.7% / 90% | the same |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | the same |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | the same |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | the same |
| `clk` pin and insertion delay (slow) | beside release 2.2's | 10.7 fF; 1.126/2.410 ns | 10.9 fF; 1.096/2.433 ns |
| ECO stage | drilled on the routed top | `eco/spare_pair` written again for this top: 14 groups pass, planted fault caught | the same |

## What is closed and what is open

Closed: release 2.3 at commit 67db899, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars from one clean `make signoff` and the power goal of 56.0 mW met at
52.61 mW, and the project's own checks passing on the same layouts; the power plan
with release 2.2's power by level, unit, region and kind and the flow's own estimate at
each stage (`make top-power-estimates`); the fresh review's rows PR1 to PR5, each with
its fix; the correlation of the flow's clock timing with sign-off's, traced to the via
resistances and fixed in the routed extraction.

Open:

- `make formal-gates-strict` fails: from any power-up state, one lane memory's
  `tbl_rdata` and mismatch flags differ from release 2.2's at the first edge, because
  release 2.3's SRAM capture registers keep their own power-up value until the first read
  where release 2.2's copied the SRAM's power-up output. Both are power-up contents that
  the register file and the self-test take only after a read; that this holds at the
  macro's pins is reasoned, not proved (`tests/formal/README.rst`).
- The input ports' 0.1 ns hold margin in the flow stays: with every via's resistance in
  the estimates too, global route over-repaired hold (trial P3, 1,017 more buffers and
  the cell bound missed), so only the routed extraction takes the LEF's values.
- The global route's 918 tracks over adjusted capacity fell from 1,256 without a change
  aimed at them; the fall was not traced.
- The SRAM capture gates' twelve stuck-at faults are not seen by the capture check and
  are listed with their cause (`tests/capture_accepted_top.txt`).
- Top control mutants 92 and 98 survive (`runs/mutants.rst`).
- From releases 2.2 and before, still open: the bench's busy-length check resolves about
  4 cycles from the register port; the flag groups of the capture check are seen by
  random patterns; sign-off's RTL comparison rests on random cycles for the `bank_din`
  and `table_din` points; the parasitics come from the kit's one extraction rule set;
  metal fill and density are left to the chip; the locked cell ceilings read as the
  planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 15 minutes 22 seconds (922 s) from a clean checkout of commit 02d2f6e
(release 2.3 but for two time limits of the own checks) with an empty environment, with
a release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, runs power and IR on the top at the self-test's
activity, signs off the ECO drill, runs the stricter antenna deck and the project's own
checks (the capture check, the SRAM fault runs, the clock gates' unit benches, the
bounded equivalence against release 2.2 and current density at both activities among
them), and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0, 32 minutes 46 seconds for release 2.1, 36 minutes 3 seconds for commit 33ee500 and
22 minutes 5 seconds for release 2.2 (commit 092445c) and 36 minutes 37 seconds for release 2.3. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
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

Releases 1.0 to 2.2 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2), 781a84d (release 2.0), 0f90628 (release
2.1) or 092445c (release 2.2) into a clean checkout with an empty `build/`, then run
`make -j3 signoff SIGNOFF_FLAGS=--release`. The bench is now locked as release 2.2 has
it, so only release 2.2 passes the lock check against today's lock; the others fail it
on the bench (releases 2.0 and 2.1) or on the limits and bench (1.0 to 1.2). Release
2.2's rebuild was run for this release, from commit f188a4c (092445c with records only
added): SIGNOFF PASS at both levels and 58.935 mW, its release figures. The others were
not run for this release. Release 1.1's build applies its change by the ECO stage on
release 1.0's top, which that commit still holds. Release 1.0's bench predates the
checks of CTRL[2]. The GDS checksums in release 1.0's notes carried the date of the merge
and cannot be repeated; from release 1.1 on the GDS is written without dates. Release
2.1's configuration judges its power against 54.73 mW without the SRAMs' access power;
with it counted release 2.1 reads 57.855 mW. Release 2.2's timing views were written
with the flow's old reading of the via resistances, so its rebuild gives its own views,
not release 2.3's.

The project needs the sign-off command `signoff` (1.6d), which alone decides what is
signed off, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and which step each runs are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD for pictures, flat timing and the
antenna check, KLayout for the GDS merge and the stricter antenna deck, Verilator, Yosys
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
