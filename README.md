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

The picture is release 2.0's routed top (`make top-picture`, supply
mesh and fill hidden), `doc/images/tof3_tile.png` one routed tile (`make
routed-picture`), and `doc/images/tof3_top_congestion.png` the top's global routes.
The specification, interface, integration notes, review table and release notes are in
`doc/`, and the run records in `runs/`.

Release 2.0 is commit 781a84d: the three-lane macro, signed off at both levels with the
release bars. It is a new macro, not a drop-in for the two-lane releases 1.0 to 1.2
(`tof_top`, 84-bit result, four SRAMs), which stay buildable from their commits.

## Targets and results

Every three-lane figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit 781a84d from a clean checkout, recorded in `runs/release_2_0.rst`, unless
its row names another record. Release 1.2's (commit 84090d4) are those of its release
run (`runs/release_1_2.rst`).

| Target | Limit | Three lanes (tof3) | Release 1.2 |
|---|---|---|---|
| Photon lanes | 3, the planned configuration | 3: six SRAMs, twelve evaluators, 120-bit result, ID 0x544F4613 | 2 |
| Setup at slow corner with OCV | 8.316 ns | tile +0.191 ns, top +0.992 ns | tile +0.373, top +1.175 ns |
| Hold at fast corner | 0 ns or more | tile +0.070 ns, top +0.044 ns | +0.057, +0.066 ns |
| Latency, first vertex word to result | 23 cycles at most, equal every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Top placed cells, fill apart | 1.512 times the synthesized cells at most (`scripts/cell_kinds.py --max-ratio`) | 21,097 of 14,134 (1.493) | 16,450 of 10,884 (1.511) |
| Cells | plan: tile 16,000, top 12,000 | synthesized tile 22,895, top 14,134; placed tile 26,306, top 21,097, 126,321 in all | synthesized 15,300 and 10,886; 86,138 placed |
| Macro power, sustained workload, CTRL[2] at 0 | 60 mW at most, the plan's estimate (goal) | 54.73 mW, of which the tiles 31.70 mW | 44.86 mW |
| Outline | rectangle, 1.3:1, long side west to east, fixed at RTL freeze | 2702.70 by 2079.00 um (5.619 mm2); tile 756.00 by 858.06 um at 58% start | 2294.84 by 1765.26 um; tile 600.00 by 725.76 um |
| Empty share of the top | below release 1.2's | 0.336 of 5.619 mm2 (6.0%, `runs/three_lane_floorplan.rst`) | 0.457 of 4.051 mm2 (11.3%) |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.039%, top 0.287% | 0.047%, 0.248% |
| Flat timing, every group | setup and hold met at both corners | met; least setup +0.379 ns (tile group, slow), least hold +0.044 ns (top group, fast) | met |
| Scan | every flop on a chain but the spares | tile 2,839 flops on one chain; top five chains, shift passes on all six | six chains |
| Mutants (all / control) | 85% / 70% with the release bars | top 96.7% / 75%, tile 93.3% / 90% (`runs/mutants.rst`) | top 93.3% / 70%, tile 96.7% / 90% |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | PASS, 30 checks |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | PASS, 32 checks |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | 0 markers |
| ECO stage | drilled on the routed top | `eco/spare_pair`: 14 groups pass, planted fault caught | the same |

## What is closed and what is open

Closed: release 2.0 at commit 781a84d, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars from one clean `make signoff`, and the project's own checks
passing on the same layouts (scan shift on all six chains, four-state reset, unit tests
and their faults, current density, flat timing, floorplan, pin, scan and spare targets,
OpenROAD's antenna check and the stricter deck, the placed-cell bound, the latency
list); `N_LANES = 3` and the tof3 names throughout; the bench at three lanes with every
lane-touching run reaching lane 2 (`runs/three_lane_bench.rst`); rows D1 to D4 of the
design review; both outlines derived by `flow/outline.tcl` and fixed as goals at the RTL
freeze; committed pin assignments and views of both levels; spare cells at both levels;
the ECO drill on the three-lane top; the specification, interface, integration and
release notes for the three-lane macro.

Open: mutants survive in both draws, each named in `runs/mutants.rst` with the test
that catches it or the reason none can; the clock gates' enables are not tested by scan
capture, and the bench cannot see the bank gate's enable inverted (row W8); sign-off's
RTL comparison rests on random cycles for 18 `bank_din` and `table_din` points; the
parasitics come from the kit's one extraction rule set, so the views take sign-off's
scale of it rather than corners of their own; metal fill and density are left to the
chip; the locked cell ceilings are twice the plan, which the size check reads as the
planned size; the top's placed cells rest within their bound by 273 cells.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 12.7 minutes (762 s) from a clean checkout of commit 781a84d with an
empty environment, with the release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, signs off the ECO drill, runs the stricter antenna deck
and the project's own checks, and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2 and 38 minutes 36 seconds for release 2.0. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
rules instead of the committed assignment, to write a new one with
`scripts/pin_assignment.py`. `make handoff-all` builds the
hand-off views of both levels (`handoff/README.rst`), `make top-causes` traces the top's
repair buffers, diodes and ties to their causes, and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).

Releases 1.0 to 1.2 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1) or 84090d4 (release 1.2) into a clean checkout with an empty
`build/`, then run `make -j3 signoff SIGNOFF_FLAGS=--release`. Their limits and bench
are no longer the locked ones, so each of them fails the lock check against today's
lock. Release 1.1's build applies its change by
the ECO stage on release 1.0's top, which that commit still holds. Release 1.0's bench
predates the checks of CTRL[2]. The GDS checksums in release 1.0's notes carried the date of
the merge and cannot be repeated; from release 1.1 on the GDS is written without dates.
No older release was rebuilt for the three-lane work.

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
