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

Release 2.9 is commit 417c0b2 (figures from its release run, recorded in
`runs/release_2_9.rst`): release 2.8's macro with every table access that a core reset's
clear meets made whole or dropped (`runs/table_keep_2_9.rst`). The register file stages a
table command's operation, address and word in flops without reset, the crossing control
marks the register port's phase from a flop without reset, and each lane forms a table
write from a register of its own, whose address the SRAM takes whenever its write enable is
set. A table write goes to the address that its command or the scrub named, with the whole
word, or not at all, and a read never turns into a write, so software no longer loads the
tables again after a core reset. The top is synthesized with release 2.7's bridge and
edited to the current one by `flow/top/bridge_edit.py`, which now finds its anchors in any
base netlist, and laid out again, so its timing views and LEF are new. The tile, the
outline, the pins, the register map, the latency, the acknowledge timing, the operating
clock and the speed grade are release 2.8's, so it replaces release 2.8 at the same pins
once the chip takes the top's new views.

Release 2.8 is commit b11fe82 (`runs/release_2_8.rst`): release 2.7's macro with the
register bridge's load checked against the core reset (`runs/bridge_keep_2_8.rst`). A read
that meets a core reset returns one whole word, and the acknowledge rises three `clk` edges
later than in release 2.7.

Release 2.7 is commit 4cf1ab1 (`runs/release_2_7.rst`): release 2.6's macro with the
register bridge's read data held through a core reset (`runs/bridge_read_2_7.rst`), the top
laid out again with a placed tree for the core reset, and `cfg_clk` rated at 50 ns or slower.

Release 2.6 is commit cfbe161 (`runs/release_2_6.rst`): release 2.5's macro with the items
that release 2.5 listed as reasoned but not run either run or shown by a named run to stay
open (record `runs/closeout_2_6.rst`). Its own checks are all in `make signoff`: the SRAM
capture gates' faults on the final netlist (`make sram-gates`), a directed capture pattern
for each flag group, the clocks and the drop with the fill (`make fill-clocks`, `make
fill-ir`) and the lane memory's formal check at its consumers (`make formal-gates-consumer`).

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

Every release 2.9 figure below comes from one `make -j3 signoff SIGNOFF_FLAGS=--release`
run of commit 417c0b2 from a clean checkout whose `build/` was a link to an empty folder
outside it (`runs/release_2_9.rst`), and every release
2.8 figure from the same command's run of commit b11fe82 (`runs/release_2_8.rst`). In each
run they come from the sign-off runs `signoff_tile_full`, `signoff_top_full` and
`signoff_top_selftest` (the self-test's activity, power and IR only), the project's own
checks on the same layouts, and `make fill-timing` for the timing with the fill counted.
Sign-off's extraction leaves the fill out, so its timing, power,
drop and current density are figures of the layout without fill; the rows marked "with
fill" come from the own check.

| Target | Limit | Release 2.9 | Release 2.8 |
|---|---|---|---|
| Density, kit's deck (global and 800 um windows) | Activ 35 to 55%, GatPoly 15%+, Metal1 to Metal5 35 to 60% (windows 25 to 75%), TopMetal 25 to 70% | passes at both levels (sign-off drc with `decks.density`); least global: tile TopMetal1 29.79%, tile Metal2 37.72% (tile unchanged), top Activ 38.00%, top Metal5 38.69%; top windows 32.8 to 66.3% on Metal1 to Metal5 | passes at both levels (sign-off drc with `decks.density`); least global: tile TopMetal1 29.79%, tile Metal2 37.72% (tile unchanged), top Activ 38.14%, top Metal5 38.91%; top windows 33.2 to 66.3% on Metal1 to Metal5 |
| Speed grade: setup at 7.560 ns, slow corner, func (goal `setup_slack_func_slow_ns`) | +0.756 ns or more at 8.316 ns at each level | tile +0.815 ns, top +0.918 ns; with fill tile input +0.803 ns, macro top group +0.895 ns | tile +0.815 ns, top +0.975 ns; with fill tile input +0.803 ns, macro top group +0.955 ns |
| Hold at fast corner | 0 ns or more | tile +0.062 ns, top +0.076 ns; with fill +0.063 ns, +0.080 ns | tile +0.062 ns, top +0.093 ns; with fill +0.063 ns, +0.100 ns |
| Flat timing, every group | setup and hold met at both corners, setup +0.756 ns or more on every group at the slow corner | met without and with the fill (`make flat-timing`, `make fill-timing`); least setup +0.918 / +0.895 ns (top group), least hold +0.076 / +0.080 ns (top group) | met without and with the fill (`make flat-timing`, `make fill-timing`); least setup +0.975 ns (top group) / +0.933 ns (tiles' group), least hold +0.094 / +0.100 ns (top group) |
| Macro power, sustained workload, no self-test (goal) | 56.0 mW at most | 51.78 mW; the fill adds at most 1.64 mW by the switching bound, 53.42 mW | 51.29 mW; the fill adds at most 1.59 mW by the switching bound, 52.87 mW |
| Power at the self-test's activity | no higher than release 2.2's 128.1 mW | 121.5 mW (without fill) | 121.6 mW (without fill) |
| Outline and pins | release 2.4's, pin assignment files unchanged | unchanged, held by the pin check; the top's LEF is new (antenna figures of the pins, TopMetal obstructions over its fill) | unchanged, held by the pin check; the top's LEF is new (antenna figures of the pins, TopMetal obstructions over its fill) |
| Latency, first vertex word to result | exactly 20 cycles every crossing | 20 cycles on all 1,024 crossings of the sustained run | 20 cycles on all 1,024 crossings of the sustained run |
| Throughput | one decision per crossing (3 cycles) | 3.000 cycles per decision | 3.000 cycles per decision |
| Tile placed cells, fill apart | 27,397 at most | 26,516 of 22,651 synthesized (tile unchanged) | 26,516 of 22,651 synthesized (tile unchanged) |
| Top placed cells, fill apart | 23,303 at most, and 1.512 x synthesized (`make signoff-cells`) | 23,082 of 15,624 synthesized (ratio bound 23,623, added-cells bound 23,562) | 22,758 of 15,361 synthesized (ratio bound 23,225, added-cells bound 23,165) |
| Static IR drop, sustained workload | tile 1%, top 2% | tile 0.035%, top 0.288% (without fill) | tile 0.035%, top 0.290% (without fill) |
| Static IR drop at self-test activity | top 2% | 0.667% (without fill) | 0.665% (without fill) |
| Current density | within the DC limits at both activities | pass: tile 9.0%, top 27.7% and 44.7% (without fill) | pass: tile 9.0%, top 23.7% and 43.9% (without fill) |
| Global route, tracks over adjusted capacity | release 2.2's 1,256 at most | 947 after the repair's routes, detailed routing with no marker | 770, detailed routing with no marker |
| Scan shift | every flop on a chain but the spares | tile 2,566; top 3,797, 3,796, 3,796, 3,797 and 88; shift passes on all six | tile 2,566; top 3,763, 3,763, 3,763, 3,764 and 88; shift passes on all six |
| Scan capture through the clock-gate enables | every enable stuck at 0 and 1 seen, or named with its cause | top 176 of 190, tile 73 of 86, the rest listed (the register file's new stage gate stuck at 0 among them); each of the 32 flag groups seen on its own directed pattern | top 175 of 188, tile 73 of 86, the rest listed; each of the 32 flag groups seen on its own directed pattern |
| SRAM self-test | passes fault-free on the final netlist; each planted fault found | passes; 26 fault runs pass; each SRAM capture gate stuck at 0 reported on its own lane and SRAM (`make sram-gates`) | passes; 26 fault runs pass; each SRAM capture gate stuck at 0 reported on its own lane and SRAM (`make sram-gates`) |
| Four-state reset | no unknown control output | passes | passes |
| Outputs against the previous release | unchanged on the locked bench | the locked bench passes unchanged; a table access that a core reset meets is made whole or dropped, as the interface states | the locked bench passes unchanged; a read whose completion a core reset cuts returns the whole word, and the acknowledge rises three `clk` edges later, as the interface states |
| Register read across a core reset (`make unit-reg-reset-read`) | one whole word, never changing within a `clk` period of the copy | bridge and bench unchanged: passes; release 2.6's bridge fails (1,080 errors) and an early acknowledge fails (1,198) | 1,763 reads, 1,602 with a core reset: 0 copies within 8.316 ns of a change, every word the one due, no acknowledge before the core's answer; release 2.6's bridge fails (76 copies, 1,004 words) and an early acknowledge fails (1,198) |
| Register load that a core reset tears (`make unit-reg-reset-tear`) | one whole word at every time of the reset's fall, the clears arriving apart | bridge and bench unchanged: passes; a copy that keeps every load unchecked fails (131) | 1,700 reads, 131 torn loads reached, none returned; a copy that keeps every load unchecked returns 131 (release 2.7's bridge returned 131 in `runs/bridge_keep_2_8.rst`) |
| Table access that a core reset tears (`make unit-lane-reset-tear`) | every table word its old one or the whole word named, at every time of the reset's fall, the clears arriving apart | 2,608 fall times, 0 wrong; release 2.8's register file, crossing control and lane memory write 381 wrong words | not run; the hazard was present |
| Spread of the core reset's clear at the flops that form a table access (`make lane-reset-spread`) | under the period less 1 ns (7.316 ns), each arrival against its register's clock | slow 6.059 ns, fast 2.410 ns | not run |
| Mutants (all / control) | 85% / 70% with the release bars | top 100% / 85% (control 92, 98 and 101 survive; each caught by a unit bench), tile 96.7% / 90% (27 and control 92 and 97 survive, as in release 2.8) | top 100% / 85% (control 92, 98 and 102 survive; each caught by a unit bench), tile 96.7% / 90% |
| Sign-off of the tile and the top | SIGNOFF PASS | SIGNOFF PASS at both levels with the release bars and the density rules | SIGNOFF PASS at both levels with the release bars and the density rules |
| Antennas | none over the kit's limit | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers | OpenROAD's check 0 violations; stricter deck 31 rules, 0 markers |
| `clk` pin and insertion delay (slow) | beside the previous release's | 10.7 fF; 1.100/2.406 ns | 11.3 fF; 1.124/2.454 ns |
| ECO stage | drilled on the routed top | `eco/spare_pair` with spares of the new top, on the filled top: 14 groups pass, planted fault caught | `eco/spare_pair` with spares of the new top, on the filled top: 14 groups pass, planted fault caught |
| SRAM capture gates' twelve stuck-at faults, final netlist | stuck at 0 reported by the self-test, stuck at 1 no output changed | 6 of 6 seen, 6 of 6 traces equal over 3 power-up states each; stuck at 1 proved on the RTL to change no output where it is used | 6 of 6 seen, 6 of 6 traces equal over 3 power-up states each; stuck at 1 proved on the RTL to change no output where it is used |
| Clocks with the fill as ground (`make fill-clocks`) | port registers' spread within sign-off's limits, their shift within the ports' slack, arrivals within the views | spread tile 0.067 ns, top 0.098 / 0.014 ns (`clk` / `cfg_clk`, slow); shift within slack; latest arrival 2 to 32 ps past the views on `clk` and 1 to 9 ps on `cfg_clk`, listed misses | spread tile 0.067 ns, top 0.108 / 0.018 ns (`clk` / `cfg_clk`, slow); shift within slack; latest arrival 2 to 79 ps past the views on `clk` and 8 ps on `cfg_clk` (slow), listed misses |
| Drop and current density at the fill's power bound (`make fill-ir`) | tile 1%, top 2%; DC limits | tile 0.037%, top 0.317% at 53.42 mW, 0.770% at 123.43 mW (self-test); EM at most 48.1% | tile 0.037%, top 0.319% at 52.87 mW, 0.767% at 123.48 mW (self-test); EM at most 49.7% |
| Floating fill on the tile's worst path | input class at the grade | +0.776 ns on an estimate at switch factor 3; the sound ceiling fails, so listed (tile unchanged) | +0.776 ns on an estimate at switch factor 3; the sound ceiling fails, so listed (tile unchanged) |
| Lane memory at its consumers, from any power-up state (`make formal-gates-consumer`) | a proof | proved, with `port_phase` and the register file's staged command proved on their units and the table SRAM's pins compared where the SRAM takes them; each fault copy fails on its own assertion | proved, with the bridge's read data and held fields proved steady while the other clock may take them; each fault copy fails on its own assertion |

## What is closed and what is open

Closed: release 2.9 at commit 417c0b2, with SIGNOFF PASS for `tof3_tile` and `tof3_top`
with the release bars and the kit's density rules on, the locked speed-grade goal met at
both levels, and the project's own checks passing on the same layouts
(`runs/release_2_9.rst`). A table
access that a core reset's clear meets is made whole or dropped, and has a test that fails
on release 2.8's units: `make unit-lane-reset-tear` runs the register file, the crossing
control and the three lanes with each unit and six flop groups of each lane clearing at
their own times (release 2.8's routed delays at both corners and random ones), sweeps the
reset's fall across the edge that forms a read back, a write, a raw write and a scrub
write-back, and fails on any table word other than its old one or the whole word named
(2,608 fall times, none wrong; release 2.8's register file, crossing control and lane
memory write 381 wrong words, among them the staged word over the word read back). It is
in CI and `make signoff`. The formal checks compare the table SRAM's pins where the SRAM
takes them and prove the two properties of `port_phase` and the staged command that the
lanes rely on (`tests/formal/README.rst`). The register bridge's load check of release 2.8
stands, with its tear bench and read bench.

Closed: `make -j3 signoff` runs whole from a clean checkout whose `build/` is a folder of
its own, as well as with `build/` a link to a folder elsewhere. The simulator batch that
runs the SRAM capture gates' faults keeps a row's writes below the working folder apart
from the others, and its macro copies the traces back from both (commit b91f880); `make
sram-rows-copy` checks that in both places and has a fault run, both in CI and `make
signoff` (commit 43e8f0d). A clean clone of commit b91f880 with `build/` a folder ran `make -j3
signoff` in an empty environment to exit 0 in 48 minutes 52 seconds, SIGNOFF PASS at both
levels and every own check passing, with the eight view checksums of release 2.9; commit
43e8f0d, with the check, did the same in 51 minutes 33 seconds (`runs/clean_build_2_9.rst`). Releases 2.6 to 2.9 themselves still need `build/` to be such
a link (section Building and testing).

Open, each with the run that shows it (`runs/table_keep_2_9.rst`, `runs/release_2_9.rst`,
`runs/bridge_keep_2_8.rst`, `runs/bridge_read_2_7.rst`, `runs/closeout_2_6.rst`):

- The lanes' table writes rest on a bound that no sign-off check names: the core reset's
  clear reaches every flop that forms a table access within one `clk` period of the others.
  `make lane-reset-spread` times it on each signed-off top by static timing through the clear
  arcs, against the period less 1 ns, which bounds rather than simulates the arrivals. The
  tear bench models the clears as delays of each unit and of six flop groups in each lane,
  not a clear that reaches two loads of one flop at different times, and it runs no lookups
  or self-test.
- A self-test write formed at the edge where the reset's clear arrives can still leave one
  word of each SRAM holding a mix of the test's two words, at an address that mixes the one
  written with another. The tables are undefined after a test that a reset cuts short until
  software loads them again, as the interface says. At that edge a command write or scrub
  write-back whose slot a lookup had taken, or a write-back found just before a self-test's
  start, can also be made, whole and to the address named.
- The bank SRAMs' inputs can tear at that edge, but the reset marks every buffered crossing
  not written, so no torn bank word is read; the other flops without reset were read and
  found harmless (`runs/table_keep_2_9.rst`).
- The bridge's check rests on two bounds that timing closure gives and that no sign-off
  check names: the path from the reset synchronizers to `core_running` is an ordinary `clk`
  path, shorter than a period less setup, and a clear reaches a load later than the clock
  skew plus hold between the two flops. The tear bench models the clears as delays; the
  bridge's proofs do not model clears that arrive apart.
- The top's netlist is synthesized with release 2.7's bridge and edited to the current one
  by `flow/top/bridge_edit.py`. A synthesis of the whole top with release 2.8's bridge lost
  about 0.8 ns of setup to a deeper clock tree, and one with this release's RTL gave flow
  setup +0.65 ns, its worst path from the core reset's synchronizers into a tile's reset pin.
  The cause of the first was not found, and the second was laid out only before the reset
  tree's change. Sign-off's equivalence and register checks compare the edited netlist with
  the RTL.
- The bridge's proofs take the host's four-phase handshake and rising `cfg_clk` edges at
  least two `clk` edges apart, a bound of the proofs and not a rating (the rated 50 ns
  gives six). With `cfg_clk` as fast as `clk` both the one-access guarantee and the read
  data's fail. The read bench cannot show a torn word in RTL simulation, so it judges the
  time of each change of `read_data` against the copy edge. The bridge's flags and the
  request's second synchronizer have no reset and clear once `clk` has run three edges
  with the request dropped. By reasoning, the interface's reset rules (`clk` may stop only
  while `rst_n` is asserted) give those edges before the next request is accepted; the
  proofs and the benches keep `clk` running, so a stopped `clk` is not run.
- The lane memory's consumer proof rests on the same assumptions and on an ideal clock
  gate, reaches the netlist only through the equivalence of the netlist with the RTL, and
  its self-test fault copy fails only under narrowed inputs, beside a control run of the
  current lane under the same inputs (`tests/formal/README.rst`).
- The top's global route ends 947 tracks over adjusted capacity after the repair's routes,
  within release 2.2's 1,256 (release 2.8: 770; release 2.6: 292), and the incremental
  routes after the last hold repair end 248 over. Detailed routing ends with no marker. The
  rise from release 2.6 came with release 2.7's layout, whose placement repair resized 3,893
  cells in one step, and was not taken further.
- The latest clock arrival with the fill as ground runs past the Liberty views' insertion
  delay at every corner, by up to 19 ps in the tile and 32 ps on the top's `clk` (slow),
  and by 1 to 9 ps on the top's `cfg_clk`, listed misses in `tests/fill_clocks_accepted.txt`.
  A chip that balances its tree against the views must allow for it.
- Coupling through floating fill is measured only by an estimate: an extraction with the
  fill pieces as nets of their own gave no wire-to-fill coupling. On the estimate at switch
  factor 3 the tile's input class keeps +0.776 ns and its internal class reads +0.723 ns,
  under the grade; the sound ceiling (each node's whole grounded capacitance) fails every
  class.
- Sign-off's extraction leaves the metal fill out, so its timing, power, drop and current
  density are those of the layout without fill, and no pending row is listed, since
  sign-off judges the layout it sees and passes. The own checks `make fill-timing`,
  `make fill-clocks` and `make fill-ir` stand in. Our drop at the top reads 8% (sustained)
  and 14% (self-test) above sign-off's on the same power, unexplained; the switching of the
  top's nets driven by the tiles is counted by neither.
- The tile keeps 0.047 ns over the grade with the fill counted (0.059 ns without), on
  `vx_first` into the photon registers of `tile_in`.
- The tile's Metal2 is 37.72% against 35%, and the keep-outs take about 5 points of its
  room.
- The tile's TopMetal fill leaves lanes at the offsets of both tile columns against the
  top's strap grid (`flow/tile_fill_lanes.tcl`); a change of the top's strap pitch or the
  tiles' places needs them written again.
- The tile's abstract leaves out its TopMetal fill, and the top's closes TopMetal over the
  tiles' columns. The chip must keep its own GatPoly fill out of the macro.
- The release run took 86 minutes 53 seconds, beside the record run's last own checks and a
  density script for its first 14 minutes (release 2.8: 96 minutes 3 seconds beside other
  runs; release 2.7: 43 minutes 4 seconds). The record run before it stopped its own checks
  at the top's capture check on the new stage gate, since listed; the rest passed one by one
  on the same build (`runs/table_keep_2_9.rst`).
- The tile's sign-off power reads 6.995 mW against release 2.7's 7.322 mW, with the tile's
  layout, bench and view checksums unchanged; the cause was not traced.
- The flag groups' directed patterns exercise the phase-2 update of one flag per group,
  stuck at 0 only, and not the re-alignment.
- The locked goal names its figure `setup_slack_func_slow_ns`, which sign-off measures
  only where the slow corner is named `slow`; both configurations name the corners by role
  (`signoff/corners.toml`).
- Top control mutants 92, 98 and 101 survive the release run's draw (`runs/mutants.rst`).
  Mutant 101 (release 2.8's 102) inverts `core_done` in the acknowledge's set over an
  answered request. By reading the bridge, it matters only after a core reset that cuts an
  acknowledged access, which the locked bench does not reach; `make
  unit-reg-reset-read-ack-fault` runs that mutant and fails on 1,198 early acknowledges.
  `unit-bank-upset` and `unit-sram-enable-fault` catch 92 and 98. The tile's mutant 27 and
  control mutants 92 and 97 survive the project bench as in release 2.8; the record run's
  draw of the tile caught all it drew, so the record and release runs draw differently.
- The register file's new stage gate stuck at 0 is unseen by the top's capture check, whose
  patterns never start a table command; it is listed as a miss. On a copy of the RTL with
  that gate held closed, `make unit-lane-reset-tear` wrote 845 wrong table words; no run of
  the netlist covers it.
- `make formal-gates-strict` fails, as in releases 2.3 to 2.5 (`tests/formal/README.rst`):
  it compares the lane with release 2.2's in every cycle, and the capture registers' power-up
  values differ by design until the first read. The consumer proof covers where they are
  used.
- From releases 2.5 and before, still open: the input ports' 0.1 ns hold margin in the
  flow; the bench's busy-length check resolves about 4 cycles; sign-off's RTL comparison
  rests on random cycles for the `bank_din` and `table_din` points, which is also the
  link from the lane proofs to the netlist; the parasitics come from the kit's one
  extraction rule set; the locked cell ceilings read as the planned size.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It runs
the model's and scripts' tests, the sign-off command's function groups (lock, design,
bench, mutants, coverage) on both levels, the register bridge's read bench across a core
reset and the bridge's tear bench with their fault runs, the lanes' table tear bench and its
fault run, the simulator batch's copy-back of the files its rows write (`make
sram-rows-copy`) and its fault run, the tile's flow through placement
with its checks and the equivalence proof, the top's synthesis, and the early sign-off of
both levels. It took 11 minutes 14 seconds (673 s) from a clean checkout of commit 579f881 with an
empty environment, beside the record run's sign-off of the top; release 2.8's took 965 s
beside its release run and other runs.

`make -j3 signoff` rebuilds both levels from the RTL to GDS, runs the sign-off command
on the tile and then on the top, runs power and IR on the top at the self-test's
activity, signs off the ECO drill, runs the stricter antenna deck and the project's own
checks (the capture check, the SRAM fault runs, the clock gates' unit benches, the
bounded equivalence against release 2.2, the lane memory's proofs at its consumers and
current density at both activities among them), and renews the latency list and the
pictures.
`SIGNOFF_FLAGS=--release` judges both levels by the release bars, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It took 25 minutes 53 seconds for
release 1.2, 38 minutes 36 seconds for release 2.0, 32 minutes 46 seconds for release 2.1, 36 minutes 3 seconds for commit 33ee500 and
22 minutes 5 seconds for release 2.2 (commit 092445c), 36 minutes 37 seconds for release 2.3, 30 minutes 58 seconds for release 2.4 and 62 minutes
10 seconds for release 2.5, whose top density deck alone takes about 22 minutes, and
69 minutes 48 seconds for release 2.6 (74 minutes 48 seconds for its first release run),
43 minutes 4 seconds for release 2.7, 96 minutes 3 seconds for release 2.8, beside other
runs, and 86 minutes 53 seconds for release 2.9. `PINS_BY_RULE=1` places the pins of either level by the floorplan's edge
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
800 um window (`runs/fill_plan_2_5.rst`). `make fill-clocks` and `make fill-ir` give the
clock figures and the drop and current density with the fill, `make sram-gates` runs the
SRAM capture gates' faults on the final netlist, and `make formal-gates-consumer` is the
lane memory's formal check at its consumers with the register bridge's guarantees
(`runs/closeout_2_6.rst`, `tests/formal/README.rst`), `make unit-reg-reset-read` the
bridge's reads across a core reset (`runs/bridge_read_2_7.rst`), `make
unit-reg-reset-tear` the bridge's load with the core reset's clears arriving apart
(`runs/bridge_keep_2_8.rst`), `make unit-lane-reset-tear` the lanes' table accesses with the
clears arriving apart and `make lane-reset-spread` the clear's arrivals at the flops that form
them (`runs/table_keep_2_9.rst`); each check has a `-fault` target that runs it on a bad input.
`scripts/speed_paths.py --timing RUN/timing/MODE/CORNER` groups a sign-off run's setup
paths under a bound by class, and `make stage-slack SLACK_ENDPOINTS=FILE` gives the flow's
own estimate of chosen tile endpoints at placement, after the tree, at global route and on
the routed layout (`runs/speed_plan_2_4.rst`).

Releases 1.0 to 2.8 rebuild from their commits: check out 8087a90 (release 1.0),
45112ba (release 1.1), 84090d4 (release 1.2), 781a84d (release 2.0), 0f90628 (release
2.1), 092445c (release 2.2), 67db899 (release 2.3), f33e639 (release 2.4), f8f4436
(release 2.5), cfbe161 (release 2.6), 4cf1ab1 (release 2.7) or b11fe82 (release 2.8) into a clean checkout with an empty
`build/`, then run `make -j3 signoff SIGNOFF_FLAGS=--release`. For releases 2.6 to 2.8, and for release 2.9
(commit 417c0b2), `build/` must be a link to an empty folder outside the checkout: their simulator macro
copies the SRAM capture gates' traces back only from outside the working folder, so with
`build/` a folder of the checkout `make sram-gates` finds no trace of its stuck-at-1 runs
and the run stops (seen on commit 9e4addb, which holds release 2.9's files; releases 2.6
to 2.8 hold the same macro and were not run so). The lock now holds release
2.4's limits files, with the speed-grade goal, and release 2.2's bench, so every earlier
release fails the lock check against today's lock on the limits (releases 1.0 to 2.1 on
the bench too), and release 2.3's tile misses the grade. The lock has not changed since
release 2.4, whose configuration runs without the density rules. None of them was run
whole for this release; release 2.8's figures above come from its own release run. The
bridge edit of release 2.8 (`flow/top/bridge_edit.py`) named that netlist's nets; today's
finds its anchors from the bridge's flops.
The ECO drill's edits
for the top of releases 2.4 to 2.6 are kept in `eco/spare_pair_2_4.tcl`, outside the build
and CI; they run as `eco/spare_pair/edits.tcl` at commit cfbe161. Those for release 2.7's top are
kept in `eco/spare_pair_2_7.tcl` and run at commit 4cf1ab1, and those for release 2.8's in
`eco/spare_pair_2_8.tcl`, run at commit b11fe82. Release 1.1's build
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
