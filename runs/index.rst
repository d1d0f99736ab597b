Runs
====

One line for each run that decided something. The record beside it gives the
paths or report lines, the diagnosis and the fix. Slack is at the slow corner
unless a column says otherwise; area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first_synthesis
     - dfc056f
     - tile, top
     - synthesis
     - +0.003, +0.04 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 220,704 (tile)
   * - tile_placement
     - 5d8291b
     - tile
     - placement
     - +0.38
     - 0
     - +0.23 (ideal clock)
     - n/a
     - n/a
     - 248,464 (start)
   * - top_placement
     - eff77fb
     - top
     - global route
     - +0.855
     - 0
     - -0.658 (before the tree)
     - 19 tracks
     - n/a
     - n/a
   * - tile_signoff
     - 9a28b84
     - tile
     - sign-off
     - +0.386
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 266,002
   * - top_signoff
     - 2859739
     - top
     - sign-off
     - +1.044
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - n/a
   * - closure_layouts
     - 28cf025
     - tile, top
     - routing, strict antenna deck
     - +0.451 / +1.187 (flow)
     - 0
     - +0.064 / +0.069 (fast, flow)
     - 0
     - 0 router markers
     - 267,730 (tile)
   * - mutants
     - e2d3cfa
     - tile, top
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release
     - 8087a90
     - tile, top
     - sign-off, release bars
     - +0.373 / +1.002
     - 0
     - +0.057 / +0.081 (fast)
     - 0
     - 0
     - 268,279 / 402,528
   * - release_1_1_change
     - 898805f
     - top
     - ECO on the routed top, final stage
     - +1.187 (flow)
     - 0
     - +0.069 (fast, flow)
     - 0
     - 0 router markers
     - 402,528 (top, unchanged)
   * - release_1_1
     - 45112ba
     - tile, top
     - sign-off, release bars
     - +0.373 / +1.002
     - 0
     - +0.057 / +0.081 (fast)
     - 0
     - 0
     - 268,279 / 402,528
   * - recovery_plan
     - b480021
     - top
     - accounting of release 1.1, trial layouts to global route
     - +1.19 to +1.29 (trials, flow)
     - 0
     - +0.05 to +0.09 (fast, flow)
     - n/a
     - n/a
     - n/a
   * - release_1_2
     - 84090d4
     - tile, top
     - sign-off, release bars
     - +0.373 / +1.175
     - 0
     - +0.057 / +0.066 (fast)
     - 2 tracks (top)
     - 0
     - 268,279 / 369,189
   * - three_lane_bench
     - b8bec2e
     - tile, top
     - RTL: bench, unit tests, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - three_lane_floorplan
     - b8bec2e
     - tile, top
     - global route (six trials), then routed
     - +0.630 to +0.833 (trials, flow)
     - 0
     - +0.053 to +0.076 (fast, flow)
     - 1,042 to 2 tracks
     - 0 (routed, flow)
     - 404,085 / about 484,000 (top logic)
   * - three_lane_first_pass
     - b8bec2e
     - tile, top
     - sign-off, every mode (top stopped in DRC)
     - +0.191 / +0.787 (flow)
     - 0
     - +0.070 / +0.047 (fast, flow)
     - 6 tracks (top)
     - 0 (tile)
     - 404,090 / n/a
   * - three_lane_closure
     - b8bec2e
     - top
     - global route (four trials), then routed
     - +0.130 to +0.929 (flow)
     - 0
     - +0.027 to +0.071 (fast, flow)
     - 89 to 27,328 tracks; 77 for the chosen flow
     - 0 (routed, flow)
     - n/a
   * - release_2_0
     - 781a84d
     - tile, top
     - sign-off, release bars
     - +0.191 / +0.992
     - 0
     - +0.070 / +0.044 (fast)
     - 77 tracks (top, global route)
     - 0
     - 404,090 / 465,450
   * - area_plan_2_1
     - f0833c6
     - tile
     - synthesis and floorplan of the evaluator change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 315,922 synthesized (2.0: 329,166)
   * - area_trials_2_1
     - 5d4f0ec
     - tile, top
     - global route (five outline trials), then routed (three passes)
     - +0.205 to +0.740 (trials, flow); +0.537 routed (flow)
     - 0
     - +0.051 to +0.071 (fast, flow); +0.058 routed
     - 55 to 291 tracks (trials); 66 for the chosen outline
     - 0 (routed, flow)
     - 382,200 (tile) / 493,000 (top logic)
   * - release_2_1
     - 0f90628
     - tile, top
     - sign-off, release bars
     - +0.279 / +0.545
     - 0
     - +0.073 / +0.084 (fast)
     - 608 tracks over the adjusted capacity, all with free tracks (top, global route)
     - 0
     - 382,196 / 492,890
   * - power_trace_2_1
     - 0f90628 (layouts), this record's commit (configuration)
     - top
     - power check of release 2.1's release layouts with the SRAMs' access power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power 57.855 mW (53.058 as signed off)
   * - release_2_2_first_pass
     - b9d881c
     - tile, top
     - sign-off without the release bars (not signed off)
     - +0.442 / +0.954
     - 0
     - +0.036 / -0.017 (fast, 3 top input endpoints)
     - 1,085 tracks over the adjusted capacity, all with free tracks (top, global route)
     - 0
     - 384,243 / 513,067
   * - release_2_2_closure
     - 912cde5, 1a54273 (layouts)
     - tile, top
     - sign-off with ``--record``, without the release bars, and the own checks
     - +0.442 / +0.777
     - 0
     - +0.036 / +0.079 (fast)
     - 1,256 tracks over the adjusted capacity on 757 gcell edges, 29 short of tracks (top, global route)
     - 0
     - 384,243 / 512,577
   * - release_2_2_first
     - 33ee500
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS at both levels
     - +0.442 / +0.777
     - 0
     - +0.036 / +0.079 (fast)
     - as release_2_2_closure
     - 0
     - 384,243 / 512,577
   * - release_2_2_rails
     - 60b2610
     - tile, top
     - sign-off with ``--record``, without the release bars, and the own checks; current density at the self-test's activity 50.6% (was 100.6%)
     - +0.442 / +0.777
     - 0
     - +0.036 / +0.079 (fast)
     - as release_2_2_closure (global route unchanged)
     - 0
     - 384,243 / 512,577
   * - release_2_2
     - 092445c
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS at both levels, the own checks passing with no listed miss
     - +0.442 / +0.777
     - 0
     - +0.036 / +0.079 (fast)
     - as release_2_2_closure
     - 0
     - 384,243 / 512,577
   * - power_plan_2_3 (run r22)
     - f188a4c
     - tile, top
     - release run of release 2.2's content on this machine: SIGNOFF PASS at both levels, 58.935 mW, the power plan's source
     - +0.442 / +0.777
     - 0
     - +0.036 / +0.079 (fast)
     - as release_2_2_closure
     - 0
     - 384,243 / 512,577
   * - release_2_3 (trial P1)
     - 7a383ee and uncommitted RTL
     - tile, top
     - routed, ``signoff run --only power``: 49.39 mW with the tile's gates, tile 4 cells under its bound
     - +0.260 / +0.795 (flow)
     - 0
     - +0.064 / +0.058 (flow, fast)
     - n/a
     - 0
     - n/a
   * - release_2_3 (trial P2)
     - 2d17586
     - tile, top
     - routed, ``signoff run --only power``: 52.83 mW, the top's gates only
     - +0.346 / +0.373 (flow)
     - 0
     - +0.036 / +0.048 (flow, fast)
     - n/a
     - 0
     - n/a
   * - release_2_3 (trial P3)
     - f7d3162 before its estimate rule
     - top
     - routed; every cut's resistance in the estimates and the input margin removed: 23,290 placed cells, over the bound
     - +0.629 (flow)
     - 0
     - +0.091 (flow, fast)
     - 1,059 tracks (top, global route)
     - 0
     - n/a
   * - release_2_3_record
     - 1aaf2b2 (trial P4's layouts), recorded in 02d2f6e
     - tile, top
     - sign-off with ``--record`` and the own checks: SIGNOFF PASS at both levels, 52.609 mW
     - +0.442 / +0.908
     - 0
     - +0.036 / +0.067 (fast)
     - 918 tracks over the adjusted capacity on 718 gcell edges, 17 short of tracks (top, global route)
     - 0
     - 384,243 / 513,551
   * - release_2_3_first
     - 02d2f6e
     - tile, top
     - release run from a clean checkout, stopped: the top's capture run and two bounded equivalence tasks passed their time limits beside a CI run
     - +0.442 / +0.908
     - 0
     - +0.036 / +0.067 (fast)
     - as release_2_3_record
     - 0
     - 384,243 / 513,551
   * - release_2_3
     - 67db899
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 2,197 s: SIGNOFF PASS at both levels, 52.609 mW, the own checks passing
     - +0.442 / +0.908
     - 0
     - +0.036 / +0.067 (fast)
     - as release_2_3_record
     - 0
     - 384,243 / 513,551
   * - speed_plan_2_4
     - 67db899 (release 2.3's release run, read again)
     - tile, top
     - sign-off's paths grouped by class for the speed grade: 141 tile endpoints under +0.756 ns, none at the top
     - +0.442 / +0.908
     - 0
     - +0.036 / +0.067 (fast)
     - as release_2_3_record
     - 0
     - 384,243 / 513,551
   * - speed_trials_2_4 (T1)
     - 30cbd5e with ab77b92's settings but the tree, uncommitted
     - tile, top
     - routed, ``signoff run --only slack``: tile at the grade; the top on its views over the overflow bound and the cell ratio
     - +0.822 / n/a
     - 0
     - +0.055 / n/a (fast)
     - 1,512 tracks (top, global route)
     - 0
     - n/a
   * - speed_trials_2_4 (T2)
     - ab77b92
     - tile, top
     - routed, ``signoff run --only slack``: the tile's tree of inverters; the top 0.020 ns over the grade
     - +0.815 / +0.776
     - 0
     - +0.062 / +0.089 (fast)
     - 316 tracks (top, global route)
     - 0
     - 391,001 / n/a
   * - speed_trials_2_4 (T3)
     - b6feeb6
     - top
     - routed, ``signoff run --only slack`` and power: the top's repair after the tree aimed at the grade
     - +0.815 / +0.880
     - 0
     - +0.062 / +0.100 (fast)
     - 292 tracks (top, global route)
     - 0
     - 391,001 / n/a
   * - release_2_4_record (first)
     - d6f0b6b (trial T3's layouts with their views)
     - tile
     - sign-off with ``--record``, stopped: the tile's goals check found no figure ``setup_slack_func_slow_ns`` under the kit's corner names
     - +0.815 / n/a
     - 0
     - +0.062 / n/a (fast)
     - as trial T3
     - 0
     - 391,001 / n/a
   * - release_2_4_record
     - ab6a938, recorded in f33e639
     - tile, top
     - sign-off with ``--record`` and the own checks: SIGNOFF PASS at both levels, the grade met, 52.804 mW
     - +0.815 / +0.880
     - 0
     - +0.062 / +0.100 (fast)
     - 292 tracks over the adjusted capacity on 203 gcell edges, none short of tracks (top, global route)
     - 0
     - 391,001 / 490,474
   * - release_2_4
     - f33e639
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 1,858 s: SIGNOFF PASS at both levels, the grade met, 52.804 mW, the own checks passing
     - +0.815 / +0.880
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4_record
     - 0
     - 391,001 / 490,474
   * - fill_plan_2_5 (tile24, top24)
     - a226522 (release 2.4's layouts)
     - tile, top
     - ``signoff --only drc`` with ``decks.density = true``: tile fails M1.j to M5.j, TM1.c, TM2.c; top also AFil.g, AFil.g2 and 93 metal windows
     - +0.815 / +0.880
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - density only
     - 391,001 / 490,474
   * - fill_trials_2_5 (F3, tile_t1, tile_slack1)
     - 9249de1
     - tile
     - filled tile: DRC with density, routing and LVS pass; sign-off slack equal to release 2.4's to the picosecond
     - +0.815 / n/a
     - 0
     - +0.062 / n/a (fast)
     - as release_2_4
     - 0
     - 391,001 / n/a
   * - fill_trials_2_5 (first top)
     - 9249de1
     - top
     - top laid out again on the tile's changed views: +0.468 ns in the flow's own timing with fill (+0.519 without), PDN-0233 with TopMetal obstructions in the tile's LEF, no Activ fill
     - flow +0.468 (top)
     - 0
     - flow +0.036 (fast)
     - not read
     - not run
     - n/a
   * - release_2_5_full
     - 22ad108's flow (working build)
     - tile, top
     - ``make -j3 signoff``: SIGNOFF PASS at both levels with density on; stopped on the ECO drill's rerouted-net bound (the fill counted as a fifth net), bound raised to five
     - +0.815 / +0.880 (with fill as ground +0.803 / +0.858)
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - 0
     - 391,001 / 490,474
   * - release_2_5
     - f8f4436
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 3,730 s: SIGNOFF PASS at both levels with the density rules, the grade met, fill timing met, 52.804 mW, the own checks passing
     - +0.815 / +0.880 (with fill as ground +0.803 / +0.858)
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - 0
     - 391,001 / 490,474
   * - closeout_2_6
     - f8f4436's build
     - tile, top
     - the close-out checks on release 2.5's layouts: SRAM capture gates' faults (6 seen, 6 equal), 32 directed flag-group patterns, clocks with the fill (latest arrival up to 69 ps past the views, listed), drop with the fill's bound (0.324% / 0.776%), floating-fill estimate (+0.776 ns input class at k = 3)
     - +0.815 / +0.880 (with fill as ground +0.803 / +0.858)
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - 0
     - 391,001 / 490,474
   * - release_2_6
     - 55e9774
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 4,488 s: SIGNOFF PASS at both levels with the density rules, the grade met, the own checks passing with the new ones (SRAM capture gates, 32 directed flag-group patterns, clocks and drop with the fill), view checksums equal release 2.5's
     - +0.815 / +0.880 (with fill as ground +0.803 / +0.858)
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - 0
     - 391,001 / 490,474
   * - release_2_6_consumer
     - cfbe161
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 4,188 s: SIGNOFF PASS at both levels with the density rules, the grade met, the own checks passing with the lane memory's formal check at its consumers (eight proofs, four fault runs as required), view checksums equal release 2.5's
     - +0.815 / +0.880 (with fill as ground +0.803 / +0.858)
     - 0
     - +0.062 / +0.100 (fast)
     - as release_2_4
     - 0
     - 391,001 / 490,474
   * - bridge_read_2_7 (first run)
     - 4d95a13
     - top
     - the bridge change through release 2.6's flow: SIGNOFF FAIL on the new views and the record only, grade met by 23 ps, ``make fill-timing`` failing the top group with the fill (+0.724 ns); core reset chains and weak capture registers found
     - +0.779 (with fill as ground +0.724)
     - 0
     - +0.058 (fast)
     - 1,061
     - 0
     - 517,040
   * - bridge_read_2_7 (second run)
     - 9c38350
     - top
     - core reset tree, 94 capture and write registers given the next drive, repair weighing area at 10%: the flow's final setup +0.951 ns, sign-off ``--only slack,electrical`` passing
     - +1.039
     - 0
     - +0.076 (fast)
     - 1,139
     - 0
     - 518,029
   * - bridge_read_2_7 (record run)
     - adaf8be
     - tile, top
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at both levels, the own checks passing after the fill-clocks list and the fill's power bound were set from this layout
     - +0.815 / +1.039 (with fill as ground +0.803 / +1.018)
     - 0
     - +0.062 / +0.076 (fast)
     - 1,139
     - 0
     - 391,001 / 518,029
   * - release_2_7
     - 4cf1ab1
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 2,584 s: SIGNOFF PASS at both levels with the density rules, the grade met, the own checks passing with the bridge's read bench and proofs
     - +0.815 / +1.039 (with fill as ground +0.803 / +1.018)
     - 0
     - +0.062 / +0.076 (fast)
     - 1,139
     - 0
     - 391,001 / 518,029
   * - bridge_keep_2_8 (fresh synthesis)
     - 324426f
     - top
     - the whole top synthesized with the bridge's load check and laid out with release 2.7's flow: a clock tree of 9 to 18 levels, the flow's final setup +0.143 ns against the grade; dropped
     - +0.143 (flow)
     - 0
     - +0.059 (fast, flow)
     - 1,291
     - not judged
     - not recorded
   * - bridge_keep_2_8 (edited netlist)
     - f4b8e1d
     - top
     - release 2.7's netlist with the check edited in by ``flow/top/bridge_edit.py``: a tree of 4 to 11 levels, the flow's final setup +0.876 ns, router markers 0
     - +0.876 (flow)
     - 0
     - +0.081 (fast, flow)
     - 770
     - 0
     - 523,228
   * - bridge_keep_2_8 (record run)
     - 7eb15cd
     - tile, top
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` on the replaced machine: SIGNOFF PASS at both levels, ``runs/signoff.csv`` written again with the figures of the earlier machine's record run; the run ended without an exit status during its own checks, cause not found; the rest were run one by one on the same build and passed, but for the top's capture acceptance, which read a proof summary that a restarted target had emptied; the release run made them all in full
     - +0.815 / +0.975
     - 0
     - +0.062 / +0.093 (fast)
     - 770
     - 0
     - 391,001 / 523,228
   * - release_2_8
     - b11fe82
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 5,763 s beside other runs: SIGNOFF PASS at both levels with the density rules, the grade met, the own checks passing with the bridge's tear bench and read bench
     - +0.815 / +0.975 (with fill as ground +0.803 / +0.955)
     - 0
     - +0.062 / +0.093 (fast)
     - 770
     - 0
     - 391,001 / 523,228
   * - release_2_8 (second release run)
     - b11fe82
     - tile, top
     - the same command from another clean checkout, exit 0 in 5,237 s, beside the first for 35 minutes: SIGNOFF PASS at both levels, view checksums and own-check reports equal to the first run's
     - +0.815 / +0.975 (with fill as ground +0.803 / +0.955)
     - 0
     - +0.062 / +0.093 (fast)
     - 770
     - 0
     - 391,001 / 523,228
   * - table_keep_2_9 (whole top synthesized)
     - working tree after 533e6f0
     - top
     - the whole top synthesized with the lane change and the current bridge: worst path from the core reset's synchronizers into a tile's reset pin; dropped
     - +0.65 (flow)
     - 0
     - +0.03 (fast, flow)
     - not recorded
     - not judged
     - not recorded
   * - table_keep_2_9 (edited netlist)
     - working tree after 533e6f0
     - top
     - release 2.7's bridge, the lane change and the edit: sign-off setup +0.787 ns on a tile's reset pin, +0.703 ns in the tile input group with the fill counted, under the grade; dropped
     - +0.76 (flow), +0.787 (sign-off)
     - 0
     - +0.080 (fast, sign-off)
     - not recorded
     - not judged
     - not recorded
   * - table_keep_2_9 (tiles' reset pins on the tree's top)
     - working tree after 533e6f0
     - top
     - the reset path mended, but hold repair's delay cells on lane 1's address flops took their paths to +0.651 ns at sign-off; dropped
     - +0.53 (flow), +0.651 (sign-off)
     - 0
     - +0.084 (fast, sign-off)
     - not recorded
     - not judged
     - not recorded
   * - table_keep_2_9 (hold repair keeps 0.8 ns of setup)
     - 602a7c0
     - top
     - the layout of release 2.9: sign-off setup +0.918 ns, the fill's timing, clocks and the reset spread checked on it
     - +0.84 (flow), +0.918 (sign-off)
     - 0
     - +0.076 (fast, sign-off)
     - 947
     - 0
     - 502,398
   * - table_keep_2_9 (record run)
     - 57d3b60
     - tile, top
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout, 75 min 25 s: SIGNOFF PASS at both levels, ``runs/signoff.csv`` written again; its own checks stopped at the top's capture check on the new stage gate (since listed, c7efba3), and the rest passed one by one on the same build
     - +0.815 / +0.918
     - 0
     - +0.062 / +0.076 (fast)
     - 947
     - 0
     - 391,001 / 502,398
   * - release_2_9
     - 417c0b2
     - tile, top
     - release run, ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean checkout, exit 0 in 5,213 s: SIGNOFF PASS at both levels with the density rules, the grade met, every own check passing with the lanes' tear bench and the reset spread check; the top's GDS equal to the record run's
     - +0.815 / +0.918 (with fill as ground +0.803 / +0.895)
     - 0
     - +0.062 / +0.076 (fast)
     - 947
     - 0
     - 391,001 / 502,398
   * - clean_build_2_9 (build/ a folder)
     - 9e4addb
     - tile, top
     - ``make -j3 signoff`` from a clean clone with ``build/`` a folder of its own, empty environment: exit 2 after 1,437 s at ``make sram-gates`` (six stuck-at-1 runs "no trace"), before the top's sign-off; the simulator batch's copy-back read only writes outside the checkout
     - +0.815 (tile)
     - 0
     - +0.062 (tile, fast)
     - not reached
     - 0 (tile)
     - 391,001 (tile)
   * - clean_build_2_9 (copy-back from both)
     - b91f880
     - tile, top
     - the same command and setting: exit 0 in 2,932 s, SIGNOFF PASS at both levels, every own check passing, views' checksums equal release 2.9's
     - +0.815 / +0.918
     - 0
     - +0.062 / +0.076 (fast)
     - 947
     - 0
     - 391,001 / 502,398
   * - clean_build_2_9 (with the copy-back check)
     - 43e8f0d
     - tile, top
     - the same command and setting: exit 0 in 3,093 s, SIGNOFF PASS at both levels, ``make sram-rows-copy`` and its fault run passing with every other own check, views' checksums equal release 2.9's
     - +0.815 / +0.918
     - 0
     - +0.062 / +0.076 (fast)
     - 947
     - 0
     - 391,001 / 502,398
