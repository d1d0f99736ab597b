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

The picture is release 2.2's routed top (`make top-picture`, supply
mesh and fill hidden), `doc/images/tof3_tile.png` one routed tile (`make
routed-picture`), and `doc/images/tof3_top_congestion.png` the top's global routes.
The specification, interface, integration notes, review table and release notes are in
`doc/`, and the run records in `runs/`.

Release 2.2 is commit 092445c (this README's release 2.2 figures come from its release
run, recorded in `runs/release_2_2.rst`): release 2.1's macro with production test added, scan capture through the clock gates' enables (their test enable is
`scan_en` alone at both levels) and a March C- self-test of the six SRAMs behind the
SRAM-facing flops, started by a keyed write to BIST_CMD (0x18) and reported in
BIST_STATUS and BIST_FAIL (specification, section Production test; interface, section
Self-test; test plan `runs/test_plan_2_2.rst`; review rows P1 to P5 and T1 to T12), in
release 2.1's outline and pins with the same traffic function, signed off at both levels
with the release bars. Commit 33ee500 was signed off the same way as release 2.2 first but
missed current density at the self-test's activity by one piece; commit 092445c removes
that miss by taking the Metal1 rails' stacks off the supply ring
(`runs/release_2_2_rails.rst`) and supersedes it.
Release 2.1 (commit 0f90628), release 2.0 (commit 781a84d) and the
two-lane releases 1.0 to 1.2 (`tof_top`, 84-bit result, four SRAMs) stay buildable from
their commits.

## Targets and results

Every release 2.2 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit 092445c from a clean checkout (`runs/release_2_2.rst`): the sign-off runs
`signoff_tile_full`, `signoff_top_full` and `signoff_top_selftest` (the self-test's
activity, power and IR only) and the project's own checks on the same layouts. The
sign-off runs with `--record` of the same layouts before it (`runs/release_2_2_rails.rst`)
gave the same figures. Where a figure of commit 33ee500's release run differs, it is given
beside. Release 2.1's come from its release run of commit
0f90628 (`runs/release_2_1.rst`), and its power as restated in `runs/power_trace_2_1.rst`.

| Target | Limit | Release 2.2 | Release 2.1 |
|---|---|---|---|
| Outline and pins | release 2.1's, pin assignment files unchanged | 2599.51 by 1999.62 um (5.198 mm2), tile 724.32 by 854.28 um; both pin assignment files unchanged, held by the pin check | the same |
| Photon lanes | 3 | 3: six SRAMs, twelve evaluators, 120-bit result, ID 0x544F4623 | 3, ID 0x544F4613 |
| Setup at slow corner with OCV, func and shift | 8.316 ns | tile +0.442 ns, top +0.777 ns | tile +0.279, top +0.545 ns |
| Hold at fast corner | 0 ns or more | tile +0.036 ns, top +0.079 ns | tile +0.073, top +0.084 ns |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Macro power, sustained workload, no self-test (goal) | 2% above release 2.1's corrected 57.855 mW at most: 59.01 mW | 58.94 mW (tiles 29.59 mW, SRAMs 5.43 mW) | 57.855 mW with the SRAMs' access power (53.06 mW as signed off) |
| Top placed cells, fill apart | 20,994 + 1.512 x the cells added to 13,925 synthesized, and 1.512 x synthesized (`make signoff-cells`) | 22,093 of 15,056 synthesized (bounds 22,704 and 22,764) | 20,994 of 13,925 |
| Self-test cells by module (`make bist-cells`) | reported | controller 221, each SRAM's select 192 | none |
| Tile placed cells, fill apart | 26,306 at most | 26,092 of 22,807 synthesized | 25,782 of 22,615 |
| Static IR drop, sustained workload | tile 1%, top 2% | tile 0.037%, top 0.315% (0.300% at commit 33ee500) | tile 0.043%, top 0.286% |
| Static IR drop at self-test activity | top 2% | 0.689% (128.1 mW, every SRAM accessed each cycle; 0.629% at commit 33ee500) | not judged |
| Current density | within the DC limits | pass: tile worst 9.7% of its limit; top worst 35.5% on the sustained workload and 50.6% at self-test activity (commit 33ee500: 60.0%, and at self-test activity one VSS Metal1 piece at 100.6%, missed) | both levels, top worst 57.6% |
| Flat timing, every group | setup and hold met at both corners | met at both corners (`make flat-timing`) | met |
| Scan shift | every flop on a chain but the spares | tile 2,566 flops on one chain; top chains 0 to 3 of 3,760 flops and chain 4 of 88, shift passes on all six | tile 2,566; chains of 3,724/3,725 |
| Scan capture through the clock-gate enables | every enable stuck at 0 and 1 seen, or named with its cause | top 125 of 126 seen, tile 73 of 86, each unseen one listed (`make capture-check`); release 2.1's netlists: 0 seen, fails | not tested (gates open in capture) |
| SRAM self-test | passes fault-free on the final netlist; each planted fault found at the right SRAM and address | bench self-tests pass in sign-off's gate-level runs of the routed top; 26 fault runs pass (`make unit-bist-faults`); 5,140 cycles, 42.74 us | none |
| Four-state reset | no unknown control output | passes, ID version 2 | passes |
| Mutants (all / control) | 85% / 70% with the release bars | top 100% / 90% (control survivors 92, 98), tile 96.7% / 90% | top 96.7% / 75%, tile 93.3% / 90% |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | SIGNOFF PASS with the release bars, 30 checks |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | SIGNOFF PASS with the release bars, 32 checks |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | the same |
| `clk` pin | traced and reduced where the tree allows | 10.9 fF (slow): the pin drives one buffer beside it; insertion delay slow 1.10/2.43 ns | 199.3 fF, 0.64/2.07 ns |
| ECO stage | drilled on the routed top | `eco/spare_pair` retargeted to this top: 14 groups pass, planted fault caught | 14 groups pass, planted fault caught |

Area by region of the top (`scripts/area_regions.py`): SRAMs 0.730 mm2, tiles 2.475,
lane strips and input section 0.497, spine 0.415, channels 0.569, empty column 0.306
(5.9%), margins 0.207, the same as release 2.1's outline.

## What is closed and what is open

Closed: release 2.2 at commit 092445c, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars from one clean `make signoff`, and the project's own checks passing
on the same layouts, current density at the self-test's activity among them (the rails'
stacks taken off the ring, `runs/release_2_2_rails.rst`, which removed commit 33ee500's one
miss); the power trace of release 2.1 and the
SRAMs' access power in the power figure (`[power] macro_mw`, `runs/power_trace_2_1.rst`:
the power check weighs the SRAM Liberty's access energies by the product of the enables'
duties, so about 4.8 mW was missing); the specification, interface and test plan with a
fresh review's rows T1 to T12 beside P1 to P5; the bench additions, SRAM fault wrapper,
RTL, unit benches and capture check; the top's hold at the input ports (the flow now
repairs them to 0.1 ns more hold than sign-off asks, after sign-off's extraction read the
input stage's clock branch 0.1 ns slower than the flow's); the `clk` pin's load, cut from
198 fF to 11 fF by a buffer beside the pin; SIGNOFF PASS at both levels; the own checks
listed above; the hand-off views held by `[[rebuilt]]`.

Open:

- The global route's 1,256 tracks over the adjusted capacity (on 757 gcell edges, 29 of
  them short of tracks; release 2.1: 608) are located, mostly horizontal over lane 1's
  strip, carried by the strip's own stage words and lane 2's results on their way to
  the spine (`runs/release_2_2_closure.rst`), and routed with 0 markers; not removed.
- The capture check's written-flag groups are seen because 64 random patterns happen to
  open them; the top's one unseen fault and the tile's 13 are listed with their causes
  in `tests/capture_accepted_top.txt` and `tests/capture_accepted_tile.txt`.
- The bench's busy-length check resolves about 4 cycles from the register port; the
  exact 5,140 cycles is held by the unit fault bench's access monitor. Mutants in the
  fail-reporting logic are caught only by the unit fault bench, since the project bench
  cannot plant SRAM faults. Top control mutants 92 and 98 survive (`runs/mutants.rst`).
- The power bound is met by 0.07 mW (58.94 against 59.01 mW).
- From release 2.1 and before, still open: sign-off's RTL comparison rests on random
  cycles for the `bank_din` and `table_din` points; the parasitics come from the kit's
  one extraction rule set; metal fill and density are left to the chip; the locked cell
  ceilings read as the planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 9 minutes 43 seconds (583 s) from a clean checkout of commit 092445c with an
empty environment, with a release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, runs power and IR on the top at the self-test's
activity, signs off the ECO drill, runs the stricter antenna deck and the project's own
checks (the capture check, the SRAM fault runs and current density at both activities
among them), and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0, 32 minutes 46 seconds for release 2.1, 36 minutes 3 seconds for commit 33ee500 and
22 minutes 5 seconds for release 2.2 (commit 092445c). `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
rules instead of the committed assignment, to write a new one with
`scripts/pin_assignment.py`; `scripts/pin_retarget.py` moves an assignment to a new
outline in order, and `scripts/outline_plan.tcl` gives both outlines and the column
stack from the tile's cell area. `make handoff-all` builds the
hand-off views of both levels (`handoff/README.rst`), `make top-causes` traces the top's
repair buffers, diodes and ties to their causes, and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).

Releases 1.0 to 2.1 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2), 781a84d (release 2.0) or 0f90628 (release
2.1) into a clean checkout with an empty `build/`, then run `make -j3 signoff
SIGNOFF_FLAGS=--release`.
The limits and bench of releases 1.0 to 1.2 are no longer the locked ones, so each of
them fails the lock check against today's lock. Release 2.0's and 2.1's limits equal
today's lock, which holds no bench while release 2.2's bench is unlocked; their
rebuilds were not run for this release. Release 1.1's build applies its change by
the ECO stage on release 1.0's top, which that commit still holds. Release 1.0's bench
predates the checks of CTRL[2]. The GDS checksums in release 1.0's notes carried the date of
the merge and cannot be repeated; from release 1.1 on the GDS is written without dates.
Release 2.1's configuration judges its power
against 54.73 mW without the SRAMs' access power; with it counted
(`signoff/tof3_top.toml` of release 2.2) release 2.1 reads 57.855 mW.

The project needs the sign-off command `signoff` (1.6d), which alone decides what is
signed off, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and which step each runs are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD for pictures, flat timing and the
antenna check, KLayout for the GDS merge and the stricter antenna deck, Verilator, and
Python 3 with pytest and docutils.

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
