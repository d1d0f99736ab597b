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

The picture is the routed top (`make top-picture`, supply mesh and fill hidden).
The specification, interface, integration notes and review table are in `doc/`,
and the run records in `runs/`.

## Targets and results

Figures come from the runs named, each recorded in `runs/` with its commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at slow corner with OCV | 8.316 ns | tile +0.386 ns slack, top +1.044 ns | tile sign-off (51a6a24), top sign-off (2859739) |
| Hold at fast corner | 0 ns or more | tile +0.069 ns, top +0.080 ns | same |
| Latency, first vertex word to result | 23 cycles at most, equal every crossing | 20 cycles on all 1,024 crossings, spread 0 | bench `test=workload` in the tile sign-off (9a28b84) |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | same |
| Cells | tile about 16,000, top about 12,000 | tile 15,300, top 12,510 (synthesis), 72,452 in all | tile and top sign-off |
| Photon lanes | 2 to 4, nearest 76,000 cells | 2 lanes, 73,918 cells at first synthesis | first synthesis (dfc056f) |
| Tile starting utilization | 58% | 58.0% | tile placement (5d8291b) |
| Outline | rectangle, 1.3:1, long side west to east | 2294.84 um by 1765.26 um (1.300:1) | top placement (eff77fb) |
| Plain channels between tiles | 40 um at most | 20.16 um | top floorplan check |
| Static IR drop | tile 1%, top 2% | tile 0.054%, top 0.28% | tile sign-off, top sign-off |
| Tile signals / supply | Metal1 to Metal4, Metal5 grid | Metal2 to Metal4, Metal5 straps | tile sign-off |
| Top signals / supply | to Metal5, TopMetal1 and 2 for power | to Metal5, TopMetal ring and mesh | top sign-off |
| Flat timing, broadcast and gather | setup and hold met at both corners | broadcast +3.41 / +0.23 ns, gather +3.19 / +0.24 ns (worst setup slow / hold fast) | flat timing (2859739) |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile sign-off (51a6a24) |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top sign-off (2859739) |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at two lanes (frozen at
commit e7a3b49), the self-checking testbench with all eleven runs passing, the tile
from RTL to GDS with every sign-off check passing, the top routed to GDS with no
global-route overflow and no router violation, flat timing of the whole macro, and
the project's own checks (scan shift, four-state reset, unit tests of the voted
reset synchronizer and of SRAM inputs under reset, current density, floorplan and
scan targets).

Both levels pass the sign-off command on layouts built from commit 2859739, and the
project's own checks pass on them. The release is not yet signed off in the sense
of the requirements: that needs one `make signoff` run from a clean checkout that
gives SIGNOFF PASS at both levels, and that full rebuild has not been run yet.
Known weaknesses: a double error in a bank word cannot be injected from the ports,
so its detection is covered only by the shared decoder's table path; the error
counters' saturation is not reached by the bench; the top's hand-off SPEF scales
one extraction for the slow and fast corners.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's tests, the sign-off command's function groups (lock, design, bench,
mutants, coverage) at both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of
both levels. It takes about ten minutes on 15 cores.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then the top, and then the project's own checks. It takes about an
hour and a half.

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
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |
