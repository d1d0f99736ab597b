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

The picture is the routed top (`make top-picture`, supply mesh and fill hidden) of
release 1.0; `doc/images/tof_tile.png` shows one routed tile (`make routed-picture`).
The specification, interface, integration notes and review table are in `doc/`,
and the run records in `runs/`.

## Targets and results

Release 1.0 is commit 8087a90. Every figure below comes from one `make -j3 signoff
SIGNOFF_FLAGS=--release` run of that commit from a clean checkout, recorded in
`runs/release.rst`, unless its row names another run.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow corner with OCV | 8.316 ns | tile +0.373 ns slack, top +1.002 ns |
| Hold at fast corner | 0 ns or more | tile +0.057 ns, top +0.081 ns |
| Latency, first vertex word to result | 23 cycles at most, equal every crossing | 20 cycles on all 1,024 crossings of the sustained run (minimum 20, maximum 20, `runs/latency_workload.csv`) |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision |
| Cells | about 76,000 placed: tile about 16,000, top about 12,000 | synthesized: tile 15,300, top 12,278, 73,478 in all; placed without fill: tile 17,422, top 21,883, 91,571 in all |
| Photon lanes | 2 to 4, nearest 76,000 cells | 2 lanes, 73,918 cells at first synthesis (`runs/first_synthesis.rst`, dfc056f) |
| Tile starting utilization | 58% | 58.0% |
| Outline | rectangle, 1.3:1, long side west to east, fixed at RTL freeze | 2294.84 um by 1765.26 um (1.300:1); tile 600.00 by 725.76 um |
| Plain channels between tiles | 40 um at most | 20.16 um |
| Static IR drop | 3% per rail, shared: tile 1%, top 2% | tile 0.047%, top 0.249% |
| Tile signals / supply | Metal1 to Metal4, Metal5 grid | Metal2 to Metal4, Metal5 straps |
| Top signals / supply | to Metal5, TopMetal1 and 2 for power | to Metal5, TopMetal ring and mesh |
| Flat timing, broadcast and gather | setup and hold met at both corners | broadcast +3.420 / +0.247 ns, gather +2.795 / +0.244 ns (worst setup slow / hold fast); every other group met too |
| Spare cells | about 1 to 2% of each level's cells | tile 192 (1.25%), top 216 (1.8%), with their tie cells |
| Antennas across the tile edge | none over the kit's limit | 0 markers from the stricter reading of the kit's deck on the macro's GDS |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 checks |

Placed cells by kind, fill and macros apart (`scripts/cell_kinds.py`):

| Kind | Tile | Top |
|---|---|---|
| Logic | 13,104 | 8,031 |
| Flops | 1,910 | 3,774 |
| Clock tree | 430 | 662 |
| Scan enable tree | 0 | 546 |
| Repair and hold buffers | 1,435 | 6,383 |
| Port buffers | 259 | 385 |
| Antenna diodes | 26 | 986 |
| Tie cells | 2 | 828 |
| Spares and their tie cells | 256 | 288 |
| Placed cells | 17,422 | 21,883 |

The top grows from 12,278 synthesized cells to 21,883 placed ones. Repair adds 6,383
buffers (5,477 from setup repair, 478 for hold, the rest for fanout, slew, length and
capacitance). The tile ports get 953 antenna diodes, each SRAM gets about 207 tie cells
beside it for its constant inputs (the BIST port among them), the scan enable needs its
own tree of 546 buffers, and the spares add 288. The whole macro has 91,571 placed
cells, about a fifth over the requirements' estimate of 76,000, most of it in the top.

## What is closed and what is open

Closed, at commit 8087a90: the specification and reference model; the full RTL at two
lanes (frozen at commit e7a3b49); the self-checking testbench with twelve runs,
including counter saturation, and unit benches for bank upsets and the tile alone;
both levels from RTL to GDS with spare cells, SIGNOFF PASS at both levels with the
release bars from one clean `make signoff`; the project's own checks on the same
layouts (scan shift through all six chains, four-state reset, unit tests, current
density, flat timing, floorplan, scan and spare targets, the stricter antenna deck);
the committed text views in `handoff/`, held equal by sign-off; the ECO stage, shown
on the tile with an empty change.

Open: the empty change's `[frozen]` items stand as tool rows in `signoff/pending`,
because the sign-off command does not compare a DEF with itself, and `make eco`
compares the two files in their place. Seven top mutants survive, and one tile mutant with the tile bench
(three by the project bench alone), with the reasons in `runs/mutants.rst` (bank double error caught only by the unit
bench; test-enable and clock-gate mutants that no functional stimulus reaches).
`N_LANES` is 2, so the result is 84 bits wide and the macro has four SRAMs, where the
requirements name 120 bits and six SRAMs. The parasitics come from the kit's one
extraction rule set, so the hand-off SPEF and views have no RC corners of their own.
The locked cell ceilings are twice the plan, which the sign-off size check reads as
the planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's tests, the sign-off command's function groups (lock, design, bench,
mutants, coverage) at both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of
both levels. It took 7.2 minutes from a clean checkout with an empty environment,
and 11.6 minutes at commit 8087a90 with the release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then the top, the changes in `eco/`, the stricter antenna deck, and the
project's own checks, and renews the latency list and the pictures. `SIGNOFF_FLAGS=--release`
judges both levels by the release bars, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. It took 24 minutes 27 seconds for release 1.0. `make handoff-all` builds the hand-off
views of both levels (`handoff/README.rst`), and `make eco ECO=NAME` and
`make eco-signoff ECO=NAME` make and sign off a change (`doc/integration.rst`).

The project needs the sign-off command `signoff` (1.6d), which alone decides what is
signed off, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and which step each runs are listed in
`tools/README.rst`. Open tools do the rest: OpenROAD for pictures and flat timing,
KLayout for the GDS merge, Verilator, and Python 3 with pytest and docutils.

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
| `eco/` | engineering changes, each with its patch and settings |
| `runs/` | run table and records |
