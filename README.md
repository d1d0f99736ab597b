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

The picture is release 2.2's first routed top (commit b9d881c, not signed off) (`make top-picture`, supply
mesh and fill hidden), `doc/images/tof3_tile.png` one routed tile (`make
routed-picture`), and `doc/images/tof3_top_congestion.png` the top's global routes.
The specification, interface, integration notes, review table and release notes are in
`doc/`, and the run records in `runs/`.

Release 2.1 is commit 0f90628 (this README's figures come from it): release 2.0's
three-lane macro in a smaller outline, 5.198 mm2 instead of 5.619 mm2, with the same
function, names, ports, pin order and register map, signed off at both levels with the
release bars. Release 2.0 (commit 781a84d) and the two-lane releases 1.0 to 1.2
(`tof_top`, 84-bit result, four SRAMs) stay buildable from their commits.

## Release 2.2 in progress: production test (not signed off)

Release 2.2 adds scan capture through the clock gates' enables (their test enable is
`scan_en` alone at both levels) and a March C- self-test of the six SRAMs behind the
SRAM-facing flops, started by a keyed write to BIST_CMD (0x18) and reported in
BIST_STATUS and BIST_FAIL (specification, section Production test; interface, section
Self-test; test plan `runs/test_plan_2_2.rst`; review rows P1 to P5 and T1 to T12). The RTL,
bench, unit benches and capture check have landed; release 2.2 is **not signed off**. The
figures of its first full pass (commit b9d881c, `runs/release_2_2_first_pass.rst`):

- Closed on that pass: outline and pins of release 2.1 (tile kept at 224 rows of 1,499
  sites), top 22,180 placed cells within 20,994 + 1.512 x 1,131 added synthesized cells =
  22,704 and within 1.512 x 15,056, tile 26,092 within 26,306; bench (16 items), gatesim,
  equivalence, crossings, mutants, coverage, DRC, routing, IR (top 0.217%, tile 0.037%);
  setup +0.954 ns top, +0.442 ns tile; capture check at both levels with every unseen fault
  listed with its reason (tile 73 of 86 seen, top 125 of 126; release 2.1's netlists 0 seen).
- Open: top hold -0.017 ns at the fast corner on 3 input-port endpoints of `u_in_stage`
  (sign-off reads 0.076 ns less than the flow there); the tile run's `rebuilt` (run before the
  views were committed) and with it the top's `lvs` and `levels`; the record of release 2.2's
  figures; the power figure (29.31 mW without the tiles, about 58.90 mW with the tile run's
  7.399 mW each, bound 59.01 mW); the power and IR run at self-test activity
  (`signoff/tof3_top.selftest.toml`, not yet run on this layout); scan shift, four-state
  reset, EM, flat timing, the ECO drill's sign-off and the strict antenna deck on this
  layout; the release run; `make bist-cells` (the controller's and selects' cells by module,
  221 and 192 each in a standalone synthesis, not yet a make target); the `clk` pin
  (197.7 fF, the wire from the pin to the tree's root buffer at the spine; traced, not
  changed); the global route's 1,085 tracks over the adjusted capacity (located over lane
  1's strip, routed clean, not removed); the capture check's written-flag groups are seen
  only because 64 random patterns happen to open them (listed in
  `tests/capture_accepted_top.txt`).
- Power trace of release 2.1 (`runs/power_trace_2_1.rst`): the power check weighs the SRAM
  Liberty's access energies by the product of the enables' duties (probe within 0.21%), so
  4.80 mW of SRAM access power was missing; with `[power] macro_mw` from the counted
  accesses release 2.1 reads 57.855 mW (53.058 as signed off), and the power goal is now
  59.01 mW.

Release 2.1 below stays the signed-off release.

## Targets and results

Every release 2.1 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit 0f90628 from a clean checkout, recorded in `runs/release_2_1.rst`, unless
its row names another record. The sign-off runs with `--record` of the same layouts
before it gave the same figures but one mutant. Release 2.0's
(commit 781a84d) are those of its release run (`runs/release_2_0.rst`).

| Target | Limit | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Top die area | 5.25 mm2 at most, rectangle 1.3:1, long side west to east, fixed at RTL freeze | 2599.51 by 1999.62 um, 5.198 mm2; tile 724.32 by 854.28 um at 58% start (`runs/area_trials_2_1.rst`) | 2702.70 by 2079.00 um, 5.619 mm2; tile 756.00 by 858.06 um |
| Plain channels between tiles | 40 um at most | 20.16 um | 20.16 um |
| Photon lanes | 3, the planned configuration | 3: six SRAMs, twelve evaluators, 120-bit result, ID 0x544F4613 | the same |
| Setup at slow corner with OCV | 8.316 ns | tile +0.279 ns, top +0.545 ns | tile +0.191, top +0.992 ns |
| Hold at fast corner | 0 ns or more | tile +0.073 ns, top +0.084 ns | +0.070, +0.044 ns |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Macro power, sustained workload, CTRL[2] at 0 | release 2.0's 54.73 mW at most (goal) | 53.06 mW, of which the tiles 29.97 mW | 54.73 mW, of which the tiles 31.70 mW |
| Top placed cells, fill apart | 21,097 at most, and 1.512 times the synthesized cells at most (`make signoff-cells`) | 20,994 of 13,925 (1.508) | 21,097 of 14,134 (1.493) |
| Tile placed cells, fill apart | 26,306 at most | 25,782 of 22,615 synthesized | 26,306 of 22,895 |
| Empty share of the top | below release 2.0's 5.98% | 0.306 of 5.198 mm2 (5.89%), by 30 um of the column counted as input section | 0.336 of 5.619 mm2 (5.98%) |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.043%, top 0.286% | tile 0.039%, top 0.287% |
| Current density | within the DC limits | both levels, top worst 57.6% of its limit | both levels |
| Flat timing, every group | setup and hold met at both corners | met; least setup +0.410 ns (tile group, slow), least hold +0.086 ns (output group, fast) | met; +0.379, +0.044 ns |
| Scan | every flop on a chain but the spares | tile 2,566 flops on one chain; top five chains, shift passes on all six | tile 2,839 flops; six chains |
| Mutants (all / control) | 85% / 70% with the release bars | top 96.7% / 75%, tile 93.3% / 90% (`runs/mutants.rst`; the recording run caught 93.3% at the top) | top 96.7% / 75%, tile 93.3% / 90% |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | PASS with the release bars, 30 checks |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | PASS with the release bars, 32 checks |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | the same |
| ECO stage | drilled on the routed top | `eco/spare_pair`: 14 groups pass, planted fault caught | the same |

Area by region (`scripts/area_regions.py` on each routed top, `runs/area_trials_2_1.rst`):

| Region | Release 2.1 (mm2) | Release 2.0 (mm2) |
|---|---|---|
| SRAMs | 0.730 | 0.730 |
| tiles | 2.475 | 2.595 |
| lane strips and input section | 0.497 | 0.518 |
| spine | 0.415 | 0.537 |
| channels | 0.569 | 0.617 |
| empty column above and below the lanes | 0.306 | 0.336 |
| margins | 0.207 | 0.286 |
| die | 5.198 | 5.619 |

## What is closed and what is open

Closed: release 2.1 at commit 0f90628, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars from one clean `make signoff`, and the project's own checks
passing on the same layouts (scan shift on all six chains, four-state reset,
unit tests, current density, flat timing, floorplan, pin, scan and spare targets,
OpenROAD's antenna check and the stricter deck, the cell and empty-share bounds, the
latency list); the area plan with its review (rows D5 to D12 of the design review); the
evaluator change, made for the tile's largest register group; the outline trials at
global route and the three closure fixes by cause (`runs/area_trials_2_1.rst`); both
outlines and the power bound as goals from the RTL freeze; pins of both levels moved in
order to the new outline and held by the pin check; spare cells at both levels; the ECO
drill rewritten for the new top with the supply sources moved to the new ring; views,
integration notes and release notes for the new footprint.

Open: mutants survive in both draws, each named in `runs/mutants.rst` with the test
that catches it or the reason none can, and top 9 (one copy of a voted reset
synchronizer) survived the recording run though the release run caught it; the final
global route counts 608 tracks over the router's adjusted capacity (all with free
tracks, 0 DRC after detailed routing), more than the outline trial's 66, untraced; the empty share fell only because the input section reaches 30 um
further below the spine, not because area was saved there; the clock gates' enables are
not tested by scan capture, and the bench cannot see the bank gate's enable inverted
(row W8); sign-off's RTL comparison rests on random cycles for 18 `bank_din` and
`table_din` points; the parasitics come from the kit's one extraction rule set, so the
views take sign-off's scale of it rather than corners of their own; metal fill and
density are left to the chip; the locked cell ceilings are twice the plan, which the
size check reads as the planned size; the top's placed cells rest within their bound by
60 cells, and the flow's repair results move with small changes of placement (the
trials record shows a 983-buffer swing between two outlines of one size); the macro
definition `TOF_RELEASE_1_0` of the two-lane era was in the packages up to release 2.1 and
leaves them in release 2.2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 12 minutes (719 s) from a clean checkout of commit 0f90628 with an
empty environment, with the release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, signs off the ECO drill, runs the stricter antenna deck
and the project's own checks, and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0 and 32 minutes 46 seconds for release 2.1. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
rules instead of the committed assignment, to write a new one with
`scripts/pin_assignment.py`; `scripts/pin_retarget.py` moves an assignment to a new
outline in order, and `scripts/outline_plan.tcl` gives both outlines and the column
stack from the tile's cell area. `make handoff-all` builds the
hand-off views of both levels (`handoff/README.rst`), `make top-causes` traces the top's
repair buffers, diodes and ties to their causes, and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).

Releases 1.0 to 2.0 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2) or 781a84d (release 2.0) into a clean
checkout with an empty `build/`, then run `make -j3 signoff SIGNOFF_FLAGS=--release`.
The limits and bench of releases 1.0 to 1.2 are no longer the locked ones, so each of
them fails the lock check against today's lock. Release 2.0's limits and bench equal
today's lock. Release 1.1's build applies its change by
the ECO stage on release 1.0's top, which that commit still holds. Release 1.0's bench
predates the checks of CTRL[2]. The GDS checksums in release 1.0's notes carried the date of
the merge and cannot be repeated; from release 1.1 on the GDS is written without dates.
No older release was rebuilt for release 2.1.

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
