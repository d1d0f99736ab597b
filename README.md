# Amboseli-TOF

Amboseli-TOF is the photon time-of-flight vertex trigger of a radiation-tolerant
Level-1 trigger ASIC, built as a hard macro in IHP SG13G2. In every 40.08 MHz bunch
crossing it keeps the two most energetic photon clusters of its sector, holds them
until that crossing's vertices arrive from the track trigger (up to 160 crossings
later), tests each photon against up to twelve vertices by time of flight, and sends
an 84-bit result east with each photon's best vertex and a delayed-photon flag. The
core runs at 120.24 MHz, three cycles per crossing. The macro holds four hardened
evaluator tiles, four SRAMs and the top-level logic.

![Routed top level: SRAM column west, tile quad east, spine between the tile rows](doc/images/tof_top.png)

The picture is release 1.2's routed top (`make top-picture`, supply mesh and fill
hidden), and `doc/images/tof_tile.png` one routed tile (`make routed-picture`).
`doc/images/tof_top_congestion.png` maps the top's global routes. The specification,
interface, integration notes, review table and release notes are in `doc/`, and the run
records in `runs/`.

Release 1.2 is release 1.1's function with the top laid out again: the delayed veto on
framing disagreement (CTRL[2], added by release 1.1 on spare cells) is now synthesized
with the rest of the top, seldom-loaded registers sit behind clock gates, and the top
carries about a quarter fewer placed cells. It replaces release 1.1 as a drop-in, with
the same outline, pins, pin order and function. The tile's layout is release 1.0's.

## Targets and results

Release 1.2 is commit 84090d4. Every figure below comes from one `make -j3 signoff
SIGNOFF_FLAGS=--release` run of that commit from a clean checkout, recorded in
`runs/release_1_2.rst`, unless its row names another run; release 1.1's (commit
45112ba) are those of its release run (`runs/release_1_1.rst`).

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Core clock, setup at slow corner with OCV | 8.316 ns | tile +0.373 ns, top +1.175 ns | tile +0.373, top +1.002 ns |
| Hold at fast corner | 0 ns or more | tile +0.057 ns, top +0.066 ns | +0.057, +0.081 ns |
| Latency, first vertex word to result | 23 cycles at most, equal every crossing | 20 cycles on all 1,024 crossings of the sustained run (`runs/latency_workload.csv`) | 20 on all 1,024 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Top placed cells, fill apart | 17,500 at most (`scripts/cell_kinds.py --max`) | 16,450 | 21,883 |
| Macro power, sustained workload, CTRL[2] at 0 | 46.8 mW at most (goal of `signoff/tof_top.toml`) | 44.86 mW | 49.28 mW |
| Cells | about 76,000 placed: tile about 16,000, top about 12,000 | synthesized: tile 15,300, top 10,886; placed: tile 17,422, top 16,450, 86,138 in all | 91,571 placed |
| Photon lanes | 2 to 4, nearest 76,000 cells | 2 lanes (`runs/first_synthesis.rst`, dfc056f) | 2 |
| Outline | rectangle, 1.3:1, fixed at RTL freeze | 2294.84 by 1765.26 um (1.300:1); tile 600.00 by 725.76 um | the same |
| Pins | release 1.1's | 505 of 505 top pins and 260 of 260 tile pins as assigned; LEF pins equal | |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.047%, top 0.248% | 0.047%, 0.249% |
| Flat timing, every group | setup and hold met at both corners | met; top group +1.317 ns setup slow, input group +0.078 ns hold fast | met |
| Scan | every flop on a chain but the spares | 3,777 top flops on five chains, the three copies of CTRL[2] among them | copies outside |
| Spare cells | about 1 to 2% of each level's cells | tile 192, top 216, all tied | 14 of the top's used |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | 0 markers |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | PASS, 30 checks |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks | PASS, 34 checks (as `tof_top-delayed-veto`) |

The recovery spent no setup slack: the top's worst setup slack rose from +1.002 to
+1.175 ns, and the tile is unchanged. Hold at the fast corner fell from +0.081 to
+0.066 ns at the top.

Placed cells by kind, fill and macros apart (`scripts/cell_kinds.py`):

| Kind | Tile | Top 1.2 | Top 1.1 |
|---|---|---|---|
| Logic | 13,104 | 7,108 | 8,031 |
| Flops | 1,910 | 3,777 | 3,774 |
| Clock tree | 430 | 681 | 662 |
| Scan enable tree | 0 | 546 | 546 |
| Repair and hold buffers | 1,435 | 3,096 | 6,383 |
| Port buffers | 259 | 453 | 385 |
| Antenna diodes | 26 | 28 | 986 |
| Tie cells | 2 | 473 | 828 |
| Spares and their tie cells | 256 | 288 | 288 |
| Placed cells | 17,422 | 16,450 | 21,883 |

`runs/recovery_plan.rst` traces release 1.1's cells and power to their causes, and
`runs/release_1_2.rst` records what each fix gained. In short: timing-driven placement
no longer keeps the buffers of its early repair rounds, repair stops buffering against
crosstalk that sign-off does not judge, diodes stand only at the pins that OpenROAD's
antenna check names, the SRAMs' constant pins share tie cells, and clock gates on seven
groups of seldom-loaded registers remove their hold multiplexers and 3.5 mW of register
power.

## What is closed and what is open

Closed: the specification and reference model; the full RTL at two lanes, frozen at
commit e7a3b49 but for the delayed veto of release 1.1 and the clock gates of release
1.2, each with its reason and test; the self-checking testbench with twelve runs, locked
since release 1.2, and the unit benches (reset upsets, SRAM inputs under reset and the
SRAM enables, bank upsets, the tile alone, the take-effect cycle of CTRL[2]); both levels
from RTL to GDS with spare cells and committed pin assignments; SIGNOFF PASS for the tile
and the top with the release bars from one clean `make signoff`; the project's own
checks on the same layouts (scan shift through all six chains with the veto's copies
named, four-state reset, unit tests, current density, flat timing, floorplan, pin, scan
and spare targets, OpenROAD's and the stricter antenna checks, the cell bound); the
committed text views in `handoff/`, release 1.2's, held equal by sign-off; the review of
the recovery plan (rows W1 to W8 of the design review); the ECO stage, drilled on the
released top by `eco/spare_pair`.

Open: `N_LANES` is 2, so the result is 84 bits wide and the macro has four SRAMs, where
the requirements name 120 bits and six SRAMs. Mutants survive in the top's draw, each
named in `runs/mutants.rst` with its reason or the unit test that now catches it. The
clock gates' enables are not tested by scan capture, and the bench cannot see the bank
gate's enable inverted (row W8). The `clk` insertion delay of the views grew against
release 1.1, so a chip balanced against release 1.1's views must balance again. The
parasitics come from the kit's one extraction rule set, so the views take sign-off's
scale of it rather than corners of their own. Metal fill and density are left to the
chip. The locked cell ceilings are twice the plan, which the sign-off size check reads as
the planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 12.9 minutes (776 s) from a clean checkout of commit 84090d4 with an
empty environment, with the release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, signs off the ECO drill, runs the stricter antenna deck
and the project's own checks, and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2. `make handoff-all` builds the
hand-off views of both levels (`handoff/README.rst`), `make top-causes` traces the top's
repair buffers, diodes and ties to their causes, and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).

Releases 1.0 and 1.1 rebuild from their commits: check out 8087a90 (release 1.0) or
45112ba (release 1.1) into a clean checkout with an empty `build/`, then run
`make -j3 signoff SIGNOFF_FLAGS=--release`. Release 1.1's build applies its change by
the ECO stage on release 1.0's top, which that commit still holds. Release 1.1's bench
equals the locked one. Release 1.0's bench predates the checks of CTRL[2], so its
`tof_ref_pkg.sv` and `tof_bench_pkg.sv` differ from the locked copies and its lock check
fails against today's lock. The GDS checksums in release 1.0's notes carried the date of
the merge and cannot be repeated; from release 1.1 on the GDS is written without dates.
Neither older release was rebuilt for release 1.2.

The project needs the sign-off command `signoff` (1.6d), which alone decides what is
signed off, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and which step each runs are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD for pictures, flat timing and the
antenna check, KLayout for the GDS merge and the stricter antenna deck, Verilator, and
Python 3 with pytest and docutils.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `tof_pkg.sv` holds `N_LANES` |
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
