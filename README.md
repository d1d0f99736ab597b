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
release 1.0, whose cells and places release 1.1 keeps. `doc/images/tof_top_delayed_veto.png`
shows the nets of release 1.1's change over it (`make release-picture`), and
`doc/images/tof_tile.png` one routed tile (`make routed-picture`). The specification,
interface, integration notes, review table and release notes are in `doc/`, and the run
records in `runs/`.

Release 1.1 adds the delayed veto on framing disagreement (CTRL[2]) to release 1.0 as a
metal-only change on the top's spare cells. With CTRL[2] at 0 it behaves as release 1.0.

## Targets and results

Release 1.1 is commit 45112ba. Every figure below comes from one `make -j3 signoff
SIGNOFF_FLAGS=--release` run of that commit from a clean checkout, recorded in
`runs/release_1_1.rst`, unless its row names another run. Release 1.0 is commit
8087a90 (`runs/release.rst`).

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at slow corner with OCV | 8.316 ns | tile +0.373 ns slack, top +1.002 ns |
| Hold at fast corner | 0 ns or more | tile +0.057 ns, top +0.081 ns |
| Latency, first vertex word to result | 23 cycles at most, equal every crossing | 20 cycles on all 1,024 crossings of the sustained run (minimum 20, maximum 20, `runs/latency_workload.csv`) |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision |
| Cells | about 76,000 placed: tile about 16,000, top about 12,000 | synthesized: tile 15,300, top 12,313; placed without fill: tile 17,422, top 21,883, 91,571 in all |
| Photon lanes | 2 to 4, nearest 76,000 cells | 2 lanes, 73,918 cells at first synthesis (`runs/first_synthesis.rst`, dfc056f) |
| Tile starting utilization | 58% | 58.0% |
| Outline | rectangle, 1.3:1, long side west to east, fixed at RTL freeze | 2294.84 um by 1765.26 um (1.300:1); tile 600.00 by 725.76 um |
| Plain channels between tiles | 40 um at most | 20.16 um |
| Static IR drop | 3% per rail, shared: tile 1%, top 2% | tile 0.047%, top 0.249% |
| Tile signals / supply | Metal1 to Metal4, Metal5 grid | Metal2 to Metal4, Metal5 straps |
| Top signals / supply | to Metal5, TopMetal1 and 2 for power | to Metal5, TopMetal ring and mesh |
| Flat timing, broadcast and gather | setup and hold met at both corners | broadcast +3.420 / +0.247 ns, gather +2.795 / +0.244 ns (worst setup slow / hold fast); every other group met too |
| Spare cells | about 1 to 2% of each level's cells | tile 192 (1.25%), top 216 (1.8%), with their tie cells; 14 of the top's used by release 1.1 |
| Release 1.1 change | metal-only: no cell added or moved | 0 cells added, moved, removed or resized, 33 nets rerouted, against release 1.0's routed top (`[frozen]`) |
| Pins | release 1.0's, committed | 505 of 505 top pins and 260 of 260 tile pins as assigned |
| Antennas across the tile edge | none over the kit's limit | 0 markers from the stricter reading of the kit's deck on the macro's GDS |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks |
| Sign-off of the top (release 1.1) | SIGNOFF PASS | SIGNOFF PASS with the release bars, 34 checks |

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

The top grows from 12,313 synthesized cells (12,278 for release 1.0) to 21,883 placed
ones. Repair adds 6,383 buffers (5,477 from setup repair, 478 for hold, the rest for
fanout, slew, length and capacitance). The tile ports get 953 antenna diodes, each SRAM
gets about 207 tie cells beside it for its constant inputs (the BIST port among them),
the scan enable needs its own tree of 546 buffers, and the spares add 288, 14 of which
release 1.1 uses. The whole macro has 91,571 placed cells, about a fifth over the
requirements' estimate of 76,000, most of it in the top.

## What is closed and what is open

Closed, at commit 45112ba: the specification and reference model; the full RTL at
two lanes, frozen at commit e7a3b49 but for the delayed veto of release 1.1, which a
parameter switches off to give release 1.0's netlist byte for byte; the self-checking
testbench with twelve runs, which checks CTRL[2] at both values, under traffic and in
the release probe, and unit benches for bank upsets and the tile alone; both levels
from RTL to GDS with spare cells and committed pin assignments; release 1.1 built by the
ECO stage on release 1.0's routed top, with `[frozen]` passing at 0 cells added and 0
moved; SIGNOFF PASS for the tile and the changed macro with the release bars from one
clean `make signoff`; the project's own checks on the same layouts (scan shift through
all six chains, four-state reset, unit tests, current density, flat timing, floorplan,
pin, scan and spare targets, the stricter antenna deck, the timing of the change's
paths); the committed text views in `handoff/`, release 1.1's, held equal by sign-off;
the review of the change (rows V1 to V7 of the design review).

Open: the delayed veto's three flops are spare flops outside the scan chains, so a
stuck-at fault on one of its copies, their resets or the vote's first stage is seen by
no test and leaves CTRL[2] without upset protection (row V1). The bench sees a CTRL[2]
write only between `reg_req` and `reg_ack`, so a veto up to about 12 cycles late would
pass it. Six top mutants survive, and one tile mutant with the tile bench (three by the
project bench alone), with the reasons in `runs/mutants.rst` (bank double error caught
only by the unit bench; test-enable and clock-gate mutants that no functional stimulus
reaches); no mutant was drawn on the change's lines. `N_LANES` is 2, so the result is 84
bits wide and the macro has four SRAMs, where the requirements name 120 bits and six
SRAMs. The parasitics come from the kit's one extraction rule set, so the hand-off SPEF
and views have no RC corners of their own. Metal fill and density are left to the chip.
The locked cell ceilings are twice the plan, which the sign-off size check reads as the
planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's tests, the sign-off command's function groups (lock, design, bench,
mutants, coverage) on the tile and on release 1.1's top, the bench on release 1.0's
top, the tile's flow through placement with its checks and the equivalence proof, the
top's synthesis, and the early sign-off of both levels. It took 7.9 minutes from a
clean checkout of commit 4eff018 with an empty environment, and 11.1 minutes at commit
ed2b400 with a release build running beside it.

`make -j3 signoff` rebuilds both levels from the RTL to GDS as release 1.0, applies
release 1.1's change by the ECO stage (`eco/delayed_veto`), runs the sign-off command on
the tile and then the changed macro, the stricter antenna deck and the project's own
checks, and renews the latency list and the pictures. `SIGNOFF_FLAGS=--release` judges
both by the release bars, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It
took 21 minutes 11 seconds for release 1.1. `make signoff-base` signs off release 1.0's top
as it stands. `make handoff-all` builds the hand-off views of both levels
(`handoff/README.rst`), and `make eco ECO=NAME` and `make eco-signoff ECO=NAME` make and
sign off a change (`doc/integration.rst`).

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
| `eco/` | engineering changes, each with its edits and settings; `delayed_veto` is release 1.1 |
| `runs/` | run table and records |
