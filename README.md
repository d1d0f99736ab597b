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

![Filled top at the corner of tile 2, lane 0's table and the empty memory column](doc/images/tof3_top_fill_crop.png)

The pictures are the routed top (`make top-picture`, supply mesh and fill hidden) and a crop
of the filled top,
120 by 90 um from its GDS (Metal2 fill pink, Activ fill green, TopMetal1 straps and fill as
outlines; the whole die in `doc/images/tof3_top_fill.png`), `doc/images/tof3_tile.png`
one routed tile (`make routed-picture`), and `doc/images/tof3_top_congestion.png` the top's
global routes. The specification, interface, integration notes, review table and release
notes are in `doc/`, and the run records in `runs/`.

Release 2.5 is commit f8f4436 (figures from its release run, recorded in
`runs/release_2_5.rst`): release 2.4's macro delivered filled. Both levels meet the kit's density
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

Every release 2.5 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit f8f4436 from a clean checkout (`runs/release_2_5.rst`): the sign-off runs
`signoff_tile_full`, `signoff_top_full` and `signoff_top_selftest` (the self-test's
activity, power and IR only), the project's own checks on the same layouts, and
`make fill-timing` for the timing with the fill counted. The full pass before it gave the
same figures. Release 2.4's come from its release run of commit f33e639
(`runs/release_2_4.rst`). Sign-off's extraction leaves the fill out, so its timing, power,
drop and current density are figures of the layout without fill; the rows marked "with
fill" come from the own check.

| Target | Limit | Release 2.5 | Release 2.4 |
|---|---|---|---|
| Density, kit's deck (global and 800 um windows) | Activ 35 to 55%, GatPoly 15%+, Metal1 to Metal5 35 to 60% (windows 25 to 75%), TopMetal 25 to 70% | passes at both levels (sign-off drc with `decks.density`); least global: tile TopMetal1 29.79%, tile Metal2 37.72%, top Activ 37.98%, top Metal5 38.61%; top windows 32.3 to 66.3% on the metals | not run; the top at 31.12% Activ and 6.6% TopMetal, 95 failing windows |
| Speed grade: setup at 7.560 ns, slow corner, func (goal `setup_slack_func_slow_ns`) | +0.756 ns or more at 8.316 ns at each level | tile +0.815 ns, top +0.880 ns; with fill tile input +0.803 ns, macro top group +0.858 ns | tile +0.815 ns, top +0.880 ns |
| Hold at fast corner | 0 ns or more | tile +0.062 ns, top +0.100 ns; with fill +0.063 ns, +0.100 ns | the same without fill |
| Flat timing, every group | setup and hold met at both corners, setup +0.756 ns or more on every group at the slow corner | met without and with the fill (`make flat-timing`, `make fill-timing`); least setup +0.880 / +0.858 ns (top group), least hold +0.091 / +0.100 ns | met; least setup +0.880 ns |
| Macro power, sustained workload, no self-test (goal) | 56.0 mW at most | 52.80 mW; the fill adds at most 1.7 mW by the switching bound, 54.5 mW | 52.80 mW |
| Power at the self-test's activity | no higher than release 2.2's 128.1 mW | 123.4 mW (without fill) | 123.4 mW |
| Outline and pins | release 2.4's, pin assignment files unchanged | unchanged, held by the pin check; the top's LEF adds TopMetal obstructions over its fill | release 2.3's |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 |
| Tile placed cells, fill apart | 27,397 at most | 26,516 of 22,651 synthesized | the same |
| Top placed cells, fill apart | 23,303 at most, and 1.512 x synthesized (`make signoff-cells`) | 22,340 of 15,400 synthesized (ratio bound 23,284) | the same |
| Static IR drop, sustained workload | tile 1%, top 2% | tile 0.035%, top 0.294% (without fill) | the same |
| Static IR drop at self-test activity | top 2% | 0.674% (without fill) | 0.674% |
| Current density | within the DC limits at both activities | pass: tile 9.0%, top 33.2% and 52.2% (without fill) | the same |
| Global route, tracks over adjusted capacity | release 2.2's 1,256 at most | 292 (the routing is release 2.4's) | 292 |
| Scan shift | every flop on a chain but the spares | tile 2,566; top 3,762, 3,761, 3,761, 3,762 and 88; shift passes on all six | the same |
| Scan capture through the clock-gate enables | every enable stuck at 0 and 1 seen, or named with its cause | top 175 of 188, tile 73 of 86, the rest listed | the same |
| SRAM self-test | passes fault-free on the final netlist; each planted fault found | passes; 26 fault runs pass | the same |
| Four-state reset | no unknown control output | passes | passes |
| Outputs against release 2.4 | unchanged on the locked bench | the RTL and netlists are release 2.4's; the locked bench passes unchanged | against release 2.3 |
| Mutants (all / control) | 85% / 70% with the release bars | top 100% / 90% (top mutant 9 judged equivalent in this draw), tile 96.7% / 90% | top 96.7% / 90%, tile 96.7% / 90% |
| Sign-off of the tile and the top | SIGNOFF PASS | SIGNOFF PASS at both levels with the release bars and the density rules | SIGNOFF PASS without the density rules |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | the same |
| `clk` pin and insertion delay (slow) | beside release 2.4's | 10.8 fF; 1.113/2.530 ns (views unchanged) | 10.8 fF; 1.113/2.530 ns |
| ECO stage | drilled on the routed top | `eco/spare_pair` on the filled top: fill taken out and laid again, four nets routed with no marker, 14 groups pass, planted fault caught | 14 groups pass |

## What is closed and what is open

Closed: release 2.5 at commit f8f4436, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars and the kit's density rules on, the locked speed-grade goal met at
both levels, and the project's own checks passing on the same layouts, fill timing among
them; the fill plan with release 2.4's density by the kit's deck, the fresh review's rows
FL1 to FL12 with their fixes, the fill trials F1 to F4 and the first top trial; the ECO
stage with fill, drilled on the filled top. Release 2.4 (f33e639) stays buildable.

Open:

- Sign-off's extraction leaves the metal fill out, so its timing, power, drop and current
  density are those of the layout without fill; no pending row is listed, since sign-off
  judges the layout it sees and passes. `make fill-timing` (own check, fill as ground, an
  upper bound of its coupling) stands in for timing: every group meets the grade and hold.
  The fill's power is a bound (1.7 mW), not a measurement; the drop and current density at
  that power, clock skew and the port registers' spread with the fill, and floating fill's
  own coupling were not judged.
- The tile keeps 0.047 ns over the grade with the fill counted (0.059 ns without), on
  `vx_first` into the photon registers of `tile_in`.
- The tile's Metal2 is 37.72% against 35%, and the keep-outs take about 5 points of its
  room; a change that routes more Metal2 or protects more nets can take it under.
- The tile's TopMetal fill leaves lanes at the offsets of both tile columns against the
  top's strap grid (`flow/tile_fill_lanes.tcl`); a change of the top's strap pitch or the
  tiles' places needs them written again, and the top's fill stage fails until then.
- The tile's abstract leaves out its TopMetal fill, since an obstruction there stops the
  top's grid at the tiles; the top's abstract closes TopMetal over the tiles' columns too.
- The chip must keep its own GatPoly fill out of the macro: the kit limits GatPoly.nofill
  to 400 x 400 um, so the macro carries no GatPoly marker.
- The release run took 62 minutes 10 seconds against release 2.4's 30 minutes 58 seconds,
  most of the difference the top's density deck (1,297 s on one thread) inside its drc
  check (1,969 s).
- The locked goal names its figure `setup_slack_func_slow_ns`, which sign-off measures
  only where the slow corner is named `slow`; both configurations name the corners by role
  (`signoff/corners.toml`).
- Top control mutants 92 and 98 survive as in release 2.4 (`runs/mutants.rst`); top
  mutant 9, which survived release 2.4's draw, was judged equivalent in this one, since the
  vote hides it at the pins; the reset-upset bench catches it.
- `make formal-gates-strict` fails, as in releases 2.3 and 2.4 (`tests/formal/README.rst`).
- The SRAM capture gates' twelve stuck-at faults are not seen by the capture check and are
  listed with their cause (`tests/capture_accepted_top.txt`).
- From releases 2.4 and before, still open: synthesis at 7.2 ns kept carry chains
  (untraced); the input ports' 0.1 ns hold margin in the flow; the bench's busy-length
  check resolves about 4 cycles; the capture check's flag groups are seen by random
  patterns; sign-off's RTL comparison rests on random cycles for the `bank_din` and
  `table_din` points; the parasitics come from the kit's one extraction rule set; the
  locked cell ceilings read as the planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the tile's flow through placement with its
checks and the equivalence proof, the top's synthesis, and the early sign-off of both
levels. It took 11 minutes 58 seconds (718 s) from a clean checkout of commit 718b28c
(release 2.5's record, whose tile flow now includes the metal fill stage) with an empty
environment, on an otherwise idle machine; release 2.4's record took 484 s.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, runs power and IR on the top at the self-test's
activity, signs off the ECO drill, runs the stricter antenna deck and the project's own
checks (the capture check, the SRAM fault runs, the clock gates' unit benches, the
bounded equivalence against release 2.2 and current density at both activities among
them), and renews the latency list and the pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0, 32 minutes 46 seconds for release 2.1, 36 minutes 3 seconds for commit 33ee500 and
22 minutes 5 seconds for release 2.2 (commit 092445c), 36 minutes 37 seconds for release 2.3, 30 minutes 58 seconds for release 2.4 and 62 minutes
10 seconds for release 2.5, whose top density deck alone takes about 22 minutes. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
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
`make fill-timing` times both levels with the metal fill taken as ground against the flat
timing bounds, and `scripts/density_windows.py` reports a GDS's density by layer and
800 um window (`runs/fill_plan_2_5.rst`).
`scripts/speed_paths.py --timing RUN/timing/MODE/CORNER` groups a sign-off run's setup
paths under a bound by class, and `make stage-slack SLACK_ENDPOINTS=FILE` gives the flow's
own estimate of chosen tile endpoints at placement, after the tree, at global route and on
the routed layout (`runs/speed_plan_2_4.rst`).

Releases 1.0 to 2.4 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2), 781a84d (release 2.0), 0f90628 (release
2.1), 092445c (release 2.2), 67db899 (release 2.3) or f33e639 (release 2.4) into a clean checkout with an empty
`build/`, then run `make -j3 signoff SIGNOFF_FLAGS=--release`. The lock now holds release
2.4's limits files, with the speed-grade goal, and release 2.2's bench, so every earlier
release fails the lock check against today's lock on the limits (releases 1.0 to 2.1 on
the bench too), and release 2.3's tile misses the grade. The lock has not changed since
release 2.4, whose configuration runs without the density rules. None of them was run for
this release; release 2.4's figures above come from its own release run. Release 1.1's build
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
