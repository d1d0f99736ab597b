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

The picture is the three-lane top as the flow routes it (`make top-picture`, supply
mesh and fill hidden), `doc/images/tof3_tile.png` one routed tile (`make
routed-picture`), and `doc/images/tof3_top_congestion.png` the top's global routes.
The specification, interface, integration notes, review table and release notes are in
`doc/`, and the run records in `runs/`.

The repository holds the three-lane design, which is to become release 2.0. It is not
signed off yet by a release run. Release 1.2 (commit 84090d4) is the last signed-off release, a two-lane
macro (`tof_top`, 84-bit result, four SRAMs), and stays buildable from its commit.

## Targets and results

The three-lane figures come from the sign-off runs of both levels on the layouts of
commit 26873d8 (the tile's and top's `signoff run` with `--record`,
`runs/signoff.csv`), the project's own checks on the same layouts, and the runs recorded
in `runs/three_lane_bench.rst`, `runs/three_lane_floorplan.rst`,
`runs/three_lane_first_pass.rst` and `runs/three_lane_closure.rst`. Release 1.2's come
from its release run (`runs/release_1_2.rst`).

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
| Empty share of the top | below release 1.2's | 0.336 of 5.619 mm2 (6.0%) | 0.457 of 4.051 mm2 (11.3%) |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.039%, top 0.287% | 0.047%, 0.248% |
| Flat timing, every group | setup and hold met at both corners | met; least setup +0.379 ns (tile group, slow), least hold +0.044 ns (top group, fast) | met |
| Scan | every flop on a chain but the spares | tile 2,839 flops on one chain; top five chains, shift passes on all six | six chains |
| Mutants (all / control) | bars of the sign-off command | top 96.7% / 75%, tile 96.7% / 100% | top 93.3% / 70%, tile 96.7% / 90% |
| Sign-off of the tile | SIGNOFF PASS | every check passed; two stale pending rows failed the verdict and are removed | PASS, 30 checks |
| Sign-off of the top | SIGNOFF PASS | every check of function, timing, power, DRC and LVS passed; levels waited for the tile's verdict | PASS, 32 checks |

## What is closed and what is open

Closed: `N_LANES = 3` and the names `tof3_tile` and `tof3_top` throughout the RTL,
constraints, configurations and flow; the bench at three lanes with every lane-touching
run reaching lane 2, its diff against release 1.2 listed with reasons; mutants and
coverage of both levels in CI; rows D1 to D4 of the design review; both outlines derived
by `flow/outline.tcl` from the measured tile and a spine and channel sized by global-route
trials, with the area accounted by region (`scripts/area_regions.py`), and fixed as goals
at the RTL freeze; committed pin assignments of both levels, reproduced byte for byte;
spare cells at both levels; both levels routed to GDS; the top's placed-cell count within
its bound; the committed views of both levels; the ECO drill written for the three-lane
top; the own checks (scan shift on all six chains, four-state reset, unit tests, flat
timing, floorplan, pin and spare targets, OpenROAD's antenna check and the stricter
antenna deck with 31 rules and 0 markers).

Open: SIGNOFF PASS of both levels from one clean `make signoff` with the release bars,
which the release run is to give, and release notes 2.0. The open items of release 1.2 (clock-gate enables untested by scan
capture, metal fill and density left to the chip, the locked cell ceilings read as the
planned size) carry over.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. For release 1.2 it took 12.9 minutes (776 s) from a clean checkout; the two
function runs alone take about 6.3 minutes at three lanes.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, signs off the ECO drill, runs the stricter antenna deck
and the project's own checks, and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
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
| `handoff/` | the committed text views of both levels, once built for three lanes |
| `eco/` | engineering changes, each with its edits and settings; `spare_pair` is the drill, written for release 1.2's layout |
| `runs/` | run table and records |
