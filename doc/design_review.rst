Amboseli-TOF design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it, and
a second review of the plan followed. Each fault was shown with a worked case, and the
plan was changed as stated. Rows R1 to R13 come from the plan review and rows S1 to S6
from the second review. The last column names what covers each row: testbench runs by
their plusarg, the unit tests in ``tests/unit``, our scan shift and four-state reset
checks, or a layout run by the title of its record in ``runs/``. Rows C1 to C7 are
faults of the hand-off found after both levels first passed sign-off, each shown by the
case in its row. Rows V1 to V7 come from a fresh review of release 1.1, the delayed veto
as a metal-only change, made on its plan, RTL, patch and first layout before its
sign-off, looking for faults between the parts. Rows W1 to W8 come from a fresh review
of the recovery plan of release 1.2 (``runs/recovery_plan.rst``), made on the plan, its
first trial layout and the intent of the RTL clock gates, before any of it was signed
off. Rows D1 to D4 come from a review of the three-lane derivative ``tof3`` (release
2.0), made on its plan against the requirements and the two-lane design's records.
Rows D5 to D12 come from a fresh review of the area plan of release 2.1
(``runs/area_plan_2_1.rst``), given only the requirements, the specification and the
plan with its outline formula, before any layout trial. Rows P1 to P5 are the plan's
own review of the production test of release 2.2, and rows T1 to T12 come from a fresh
review of its specification, interface and test plan (``runs/test_plan_2_2.rst``),
given only those and the requirements, before any RTL of the release was written.
Rows PR1 to PR5 come from a fresh review of the power plan of release 2.3
(``runs/power_plan_2_3.rst``), given only the requirements, the specification, release
2.2's records and RTL, and the plan. The review came after the plan's first trial, P1,
and before every other trial.
Rows SP1 to SP8 come from a fresh review of the timing plan of release 2.4
(``runs/speed_plan_2_4.rst``), given only the requirements, the specification and the
plan, before any trial.
Rows FL1 to FL12 come from a fresh review of the fill plan of release 2.5
(``runs/fill_plan_2_5.rst``), given the plan, the fill stages and their settings, the
kit's density and filler decks, sign-off's help and the density runs of release 2.4,
before the first full pass. A first trial of the top was running while it read, so some
rows quote that trial.
Rows CL1 to CL12 come from a fresh review of the close-out plan of release 2.6
(``runs/closeout_plan_2_6.rst``) against the README's open items, the interface description
and the integration notes, before the first new test. Rows CX1 to CX7 close the plan's items and what the runs found beside them.

Both first reviews worked their cases with the three photon lanes of the plan. The first
synthesis then set ``N_LANES`` to 2, which lowers the signal counts of R10 and R11, and
releases 1.0 to 1.2 were built with two lanes. Release 2.0 returns to three lanes, the
count that those reviews assumed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Gating an evaluator without a hypothesis also froze its running best, so a
       crossing with vertices 0 and 1 only reported vertex 7 of the previous crossing
       from tile 3.
     - serious
     - Valid bits, slot tags, running bests and the slot-0 residual are never gated.
       The running best loads at slot 0 of every crossing.
     - ``test=sparse``
   * - R2
     - A weight of 200 entered the signed array as -56, so a bad fit could score as
       well as a good one, and so could dt*dt above 2^31.
     - serious
     - Weights and squares enter with a zero sign bit (9-bit weights, 33-bit dt*dt).
     - ``test=weights``
   * - R3
     - No stage produced dzp*dzp, and the cell estimate counted two squarers.
     - moderate
     - Three squarers per evaluator, dzp*dzp formed in E2.
     - first synthesis run, cells per unit
   * - R4
     - With the vertex framing one cycle late, tile 0 took vertex 8 of the previous
       crossing as the primary vertex and every result mixed two crossings.
     - moderate
     - The vertex stream is framed by ``vx_first`` alone, 0 to 2 cycles after the
       cluster framing, and the latency is counted from it.
     - ``test=offset1``, ``test=offset2``
   * - R5
     - An upset phase counter or a front end restarting in another phase left every
       later crossing misaligned until a core reset.
     - serious
     - Triplicated, voted counters. Two misplaced ``first`` inputs three cycles apart
       re-align the stream and mark the crossings in flight.
     - ``test=reframe``
   * - R6
     - Gated register copies never took the vote back, so two upsets in one bit of D
       went unseen. A corrected table word was never rewritten.
     - serious
     - Every copy loads the vote each cycle on an ungated clock. The tables are
       scrubbed with write-back, which a register-port write to that address cancels.
     - ``test=ecc``
   * - R7
     - A shift change in mid-crossing compared unlike chi2 values, and a D below the
       minimum read crossing n-256 without status.
     - moderate
     - Settings are copied at slot 0. D outside 5 to 160 is rejected and flagged, and
       the first result read with a new D is sent as not written.
     - ``test=settings``
   * - R8
     - A configuration reset in mid-handshake cleared the held address and data while
       the core sampled them, so the core could write a mixed value.
     - moderate
     - The held fields are not cleared by the configuration reset, so a request cut
       short takes effect fully or not at all.
     - ``test=cfg_reset``
   * - R9
     - Five root bits per stage need about 9.5 ns at the slow corner, against about
       7 ns of logic per stage.
     - serious
     - The plan's three bits a stage were rebalanced to 5, 3, 2, 2 and 2 bits over E3
       to E7, with the last bit in E8 beside dt, because the early bits work on short
       remainders and the late ones on wide ones. The evaluator keeps 11 stages and
       the latency is 20 of 23 cycles.
     - the tile placement run (slack of every stage), the tile sign-off run (setup
       met with +0.386 ns)
   * - R10
     - About 370 lane strip signals could leave the SRAM column only at its ends,
       with no vertical channel, and the register file had under 20 um at the north.
     - serious
     - A vertical channel east of the memory column (179.2 um as built) and a 40 um
       gap west of it. Below lane 0 the register file and bridge sent about 290 more
       wires through the lane's band, so they sit in the input section between the
       lanes, which reaches 30 um past the spine at both ends.
     - the top placement run (19 tracks of overflow), the top sign-off run (no
       global-route overflow after the input-section change)
   * - R11
     - A 160 um spine gives 762 horizontal tracks on Metal3 and Metal5, and the cut
       east of the reduction needs about 660 signals before logic and power.
     - serious
     - A spine of at least 250 um (253.26 um as built), the photon time sent as one
       field (68 bits a lane), and a die whose height the tiles and the spine set,
       2294.84 by 1765.26 um, fixed at RTL freeze.
     - the top placement run (outline), the top sign-off run (no global-route
       overflow after the input-section change)
   * - R12
     - With a 0.3 ns SRAM clock advance, A_DIN hold slack was -0.45 ns at the slow
       corner on about 450 pins.
     - moderate
     - The SRAM clock pins hang on a branch of their own, 0.705 ns (lane 0) and
       0.743 ns (lane 1) ahead of their strip's flops at the slow corner. Hold repair
       covers the rest with a margin of 0.1 ns at the SRAM pins.
     - the top sign-off run, routed hold at both corners on every SRAM pin
   * - R13
     - A 60 um lane strip with 263 scan flops and the SECDED logic was at 66%
       utilization before hold cells.
     - moderate
     - Lane strips of 86 um. The planned 70 um (72 um in the first floorplan) left
       the strips' east ends short of tracks once the clock tree was in.
     - the top placement run (strip utilization), the top sign-off run
   * - S1
     - The bank read sat a fixed number of cycles before the vertex framing, so for
       one of the three framing offsets it fell in the write cycle and each bank lost
       an access in every crossing.
     - serious
     - Fixed in the plan. The bank read has its own cluster phase, never the write
       phase, and the photons wait 0 to 2 cycles in the broadcast register for the
       vertex framing.
     - ``test=workload``, ``test=offset1``, ``test=offset2``
   * - S2
     - A table commit cut short by a core reset was performed afterwards with the
       cleared staging registers, writing zeros with a valid code to entry 0 of
       lane 0.
     - serious
     - Fixed. A table command needs its staging registers written since the last
       core reset, and is otherwise rejected with STATUS[5] and still acknowledged.
     - ``test=ecc``, ``test=core_reset``, the SRAM-reset unit test
   * - S3
     - One upset in the last flop of the core reset synchronizer reset the whole
       core, clearing all three copies of every register.
     - serious
     - Fixed. Three synchronizers kept through synthesis, and the reset tree follows
       their majority.
     - the reset-upset unit test, ``test=core_reset``, the first synthesis run (the
       keep-register policy)
   * - S4
     - A core reset asserted just after an SRAM clock edge changed the SRAM's address
       and enables inside its hold window and could corrupt a table word.
     - moderate
     - Fixed. The SRAM-facing flops have no reset and change only at clock edges.
     - the SRAM-reset unit test, the four-state reset check, the scan shift check
       (the reset-less SRAM-facing flops are on the chains)
   * - S5
     - The merge restarted at every ``cl_first``, so one missing ``first`` wrote the
       previous crossing's clusters again, and one extra ``first`` dropped a cycle.
     - moderate
     - Fixed. The merge restarts at phase 0 of the corrected phase counter.
     - ``test=reframe``
   * - S6
     - With vertex 0 missing, the residual to the primary vertex had no defined value
       and could look like a real one.
     - moderate
     - Fixed. The residual code -8192 is reserved for a missing vertex 0 or an
       invalid photon, and real residuals saturate at -8191 and 8191.
     - ``test=sparse``, ``test=extremes``
   * - C1
     - A change after release needed new cells, so even a one-gate fix meant new
       placement and a new base-layer mask set.
     - serious
     - Spare gates and scan flops at both levels (192 in each tile, 216 at the top),
       tied low, outputs open, placed before the clock tree.
     - the floorplan check, "Closure layouts" and "Release 1.0 build" records
   * - C2
     - A bank double error, counter saturation and the tile's own reset and slot
       faults were reached by no test, so mutants there survived unanswered.
     - moderate
     - ``test=saturate``, the bank upset and tile unit benches, and a reason for
       every survivor that no legal stimulus reaches.
     - "Mutant survivors" record, ``make unit``
   * - C3
     - Sign-off reads each tile through its abstract, so a top net reaching a tile
       gate could break the antenna rule unseen.
     - moderate
     - The kit's deck in its stricter reading runs on the macro's GDS, with and
       without the tile-port diodes. Both gave no marker.
     - ``make top-antenna-strict``, "Closure layouts" record
   * - C4
     - The hand-off's slow and fast SPEF scaled one extraction by 1.12 and 0.88,
       factors that no kit document gives.
     - minor
     - The one extraction is delivered unscaled, and every view is written from it.
     - "Closure layouts" record, the integration notes
   * - C5
     - The two levels had passed sign-off on layouts of three commits, none rebuilt
       from a clean checkout, and the text views were not held to the layouts.
     - serious
     - One ``make signoff`` from a clean checkout at one commit, with the text views
       committed in ``handoff/`` and held equal by the rebuilt check.
     - "Release 1.0 build" record
   * - C6
     - There was no way to make a change on a released database while the RTL and
       scripts stay frozen.
     - moderate
     - The ECO stage (``eco/``, ``make eco``, ``make eco-signoff``), shown on the
       tile with an empty change.
     - "Closure layouts" and "Release 1.0 build" records
   * - C7
     - The top grew from 12,510 synthesized to over 21,000 placed cells with no
       account of where the cells came from.
     - minor
     - ``scripts/cell_kinds.py`` counts each level's placed cells by kind in the
       release build.
     - "Release 1.0 build" record
   * - V1
     - The three copies of CTRL[2] are spare flops with their scan pins tied, and in
       operation they always agree. A fault simulation of the change's 14 cells, cut out
       of the changed netlist, with a test that writes, reads and uses CTRL[2] over
       every combination of bits 34, 70 and 80, saw 54 of the 86 single stuck-at faults
       on their pins and none of the other 32 (the copies' D, Q and reset, the vote's
       first stage). With ``spare_sdff_26/Q`` stuck at 0 a write of 7 reads back 7 and
       the veto works, until one upset in another copy clears it for good. The
       specification said such a fault was seen by a functional test.
     - moderate
     - The change keeps the scan chains as release 1.0 has them, so the copies stay out
       of them. The specification, interface and integration notes now say that these
       faults escape every test and leave CTRL[2] without upset protection.
     - the review's fault simulation; documents
   * - V2
     - The interface told software to write CTRL with bit 2 set and read it back to
       tell the releases apart. A write of 0x4 also clears the run and scrub enables,
       so crossings stop being written and results come back as not written.
     - minor
     - The probe reads CTRL first, writes the same run and scrub bits with bit 2 set,
       reads back and restores the first value.
     - ``test=settings`` (probe during traffic)
   * - V3
     - The patch checked a reset net (``net6005``) that it does not use, and the two
       branches it does use only by their drivers' names. A rebuild that renumbered the
       buffers could hang the copies on another tree without stopping ``make eco``.
     - minor
     - Each reset branch is checked by a register copy and a framing flop already on it.
     - ``make eco`` on a copy of the change with a wrong expectation stops ("Release
       1.1 change" record)
   * - V4
     - The stage listed 32 touched nets while sign-off counted 33 rerouted. The router
       moved a Metal2 jog of ``net3394``, a base net beside ``spare_oai21_16``. The goal
       on ``nets_rerouted`` had no bound, so more such reroutes would pass unseen.
     - minor
     - ``scripts/eco_nets.py`` lists every net whose wiring differs from the base and
       marks those the change did not touch, and the goal is bounded at 33.
     - release sign-off, goals; "Release 1.1 change" record
   * - V5
     - The top's final stage records its slack but does not stop on a miss, and no
       repair runs after the edits, so a bad edit would pass ``make eco``.
     - minor
     - ``flow/eco/paths.tcl`` times every path through the change's nets and stops
       the stage on any setup or hold miss at either corner.
     - seen to stop on a copy of the constraints with the period cut ("Release 1.1
       change" record)
   * - V6
     - The interface's row for a CTRL write during traffic named only the run enable,
       and the scan sections and the floorplan check's rule said every flop is on a
       chain, which the three new flops are not.
     - minor
     - Each of those places now states the veto's rule or the spare flops' exception.
     - documents
   * - V7
     - The change had passed the logic and layout groups but not the bench, coverage,
       mutants, gate-level simulation, rebuilt views, levels, goals and faults.
     - serious
     - The whole sign-off, tile first, by ``make signoff`` from a clean checkout.
     - "Release 1.1 build" record
   * - W1
     - On the trial layout of fixes 1 to 6, sign-off read setup +0.468 ns where the flow
       read +1.13 ns. The worst path, ``u_reg_file.copy[0][74]`` to ``core_rdata[6]``,
       ran through three weak gates on long wires, at a slew of 2.35 ns against the
       2.5 ns limit. The flow timed the cuts at the platform's 2 ohms where sign-off takes
       the technology LEF's 20, and the wire capacitance unscaled where sign-off takes
       1.12 times it at the slow corner.
     - serious
     - The final stages extract with the LEF's cut resistances and time each corner on
       a copy of the SPEF scaled as sign-off scales it. The top's estimates take the same
       cuts and scaled capacitance, and repair holds slews to 1 ns.
     - release sign-off, slack and electrical; flat timing ("Release 1.2 build" record)
   * - W2
     - Sign-off's antenna check failed eight nets into the tiles on the trial layout,
       among them ``net43133`` at ``u_tile2/vx_z[13]`` with a ratio of 523 on Metal3
       against 200, and four on the first layout with the clock gates. The layout
       tool's check and the stricter deck passed them.
     - serious
     - OpenROAD's antenna check runs on the routed top, the pins that it names get a
       diode, and those nets are routed again. The same check on the final DEF fails the
       build on any violation.
     - release sign-off, antenna; ``make top-antenna-check``; ``make top-antenna-strict``
   * - W3
     - The plan expected fix 1 to save 0.5 mW. The trial's top without the tiles took
       24.05 mW against release 1.1's 23.87 mW, because the flops now drive the wires
       that the removed buffers drove. Only the clock gates could save the 2.48 mW, by
       the review's estimate with 0.1 mW to spare.
     - serious
     - The clock gates were measured by sign-off's power check before the release run
       (19.52 mW at the top without the tiles), and ``power_mw`` is a goal of the top's
       configuration.
     - release sign-off, power and goals
   * - W4
     - Hold at the fast corner on the trial was +0.016 ns at sign-off
       (``cl_data[110]`` to ``u_in_stage.cl_word_q[99]``), against +0.05 ns in the flow,
       because the clock reached the flops later at sign-off.
     - serious
     - As W1: the flow's final timing reads sign-off's parasitics, and repair sees them.
     - release sign-off, slack
   * - W5
     - The hand-off Liberty took sign-off's scale on capacitance but kept the flow's
       extraction with cuts ten times below sign-off's, so the views stayed faster than
       sign-off's reading of the same block.
     - serious
     - As W1: the views are written from the extraction with the LEF's cut resistances.
     - release sign-off, rebuilt; view figures in the "Release 1.2 build" record
   * - W6
     - The plan's accounting was off in places: the register table summed to 902 flops,
       not 1,126; the scan-enable tree's least size is 542, not 546; all ties fell to
       467, not by 650; 500 more logic cells and 68 more port buffers were not explained.
     - minor
     - The plan's figures were corrected and the two growths explained.
     - the recovery plan
   * - W7
     - The trial named the layout tool's own command in ``flow/``, and its global route
       stage kept an unused diode procedure.
     - minor
     - The command is a hook in ``tools/``, and the procedure is gone.
     - documents
   * - W8
     - The clock gates' RTL drives ``written`` from 32 blocks under a lint waiver, the
       bench cannot see the bank gate's enable inverted (the bank code equals the one
       written in the cycle before), sign-off's RTL comparison rests on random cycles
       for 11 ``bank_din`` points, and capture with ``test_mode`` high leaves the
       enables untested.
     - minor
     - None in the design. A proof of the netlists with and without the gates, register
       by register with ``scan_en`` and ``test_mode`` at 0, fails on the inverted enable.
       The weaknesses are listed in the integration notes.
     - the proof, a run of the RTL change ("Release 1.2 build" record)
   * - D1
     - The plan paired a 760 by 860 um tile with a 2.55 by 1.96 mm die, which leaves a
       180 um spine and a 115 um channel once the margins, west gap and east strip are
       counted. The spine's east cut carries about 600 signals at three lanes, 71% of its
       tracks at 180 um before logic and power, against 36% at two lanes. The placed
       three-lane tile trial measured 741 by 892 um, which alone gives 2.73 by 2.10 mm.
     - serious
     - The outline follows the floorplan scripts' formula (``flow/outline.tcl``) from
       the measured tile and a channel and spine sized from three-lane global routes:
       the channel grew from the plan's 150 um to 230 um, and the spine came out at
       300 um rather than the estimated 350 um. The tile's aspect is solved so that the
       quad's height and the column-plus-quad width bind together, and the top's area
       is accounted by region.
     - three-lane global route with its congestion map and area by region, before the
       outline goals were written ("Three-lane floorplan" record)
   * - D2
     - The two-lane bench instantiated the two-lane module and read two-lane vectors
       (84-bit results), so at three lanes every result would fail from the first
       crossing and lane 2's table would never be loaded. A lane count chosen at build
       time would break the model, which reads a literal from the package. The
       bank-upset part of the ``ecc`` run upset lanes 0 and 1 only.
     - serious
     - ``N_LANES = 3`` is a literal in ``tof_pkg``. The bench instantiates ``tof3_top``,
       the vectors are regenerated by the model, every run that touches lanes reaches
       lane 2, and no check was dropped.
     - all twelve bench runs at three lanes; the bench's diff against the two-lane bench
       ("Three-lane bench" record)
   * - D3
     - The plan allowed the tile's best or the central reduction one more stage, with a
       latency of at most 23. The bench holds the latency at exactly 20 and fails any
       crossing that differs, so a 21-cycle design fails all 1,024 crossings. Both
       reductions work lane by lane, so a third lane adds width and no depth.
     - moderate
     - The latency stays exactly 20. A repeater stage, if layout ever needs one, changes
       the specification, model and bench together.
     - latency of every crossing of the sustained run (``workload``), 20 with a spread
       of 0
   * - D4
     - Keeping both products in the repository would hold two designs, CI over four
       levels would take about 30 minutes against its 20, and sign-off about an hour.
     - moderate
     - The repository holds the three-lane design alone. The two-lane macro is rebuilt
       from its release commit, as releases 1.0 and 1.1 are.
     - CI time from a clean checkout; the README's rebuild steps for release 1.2
   * - D5
     - The upper lanes stack two lanes and their gaps (about 823 um) up from 30 um above
       the spine, within the north tile's height. The evaluator change shrinks the tile
       from 858.06 to 842.94 um, so bank 2 would end 9.16 um above the core, or, held to
       the core's top edge, the input section keeps only 22.68 um above the spine. The
       planned 5.191 mm2 outline cannot be built.
     - serious
     - The top floorplan fails where the upper lanes leave the input section under its
       30 um reach or lane 0 leaves the core, and ``scripts/outline_plan.tcl`` stacks
       the column and prints the reach. The trials keep the tile at least 854.28 um tall
       and take the height from the spine (245 um).
     - trial T1 stopped on the check at 26.46 um; trials T2 to T5 ("Area trials of
       release 2.1" record)
   * - D6
     - The 5.191 mm2 outline holds only while the tile's cell area stays under about
       353,900 um2, and the next steps of rounding give 5.231 and then 5.270 mm2, so the
       plan's 1.1% is one tile row, not "a row or two".
     - moderate
     - The die area of both levels is a goal of their sign-off configurations from the
       RTL freeze, which fails any growth past the frozen outline.
     - the sign-off goals of the full pass
   * - D7
     - No fallback of the plan's trial order meets 5.25 mm2: spine 300 and channel 190
       give 5.270, spine 270 and channel 230 give 5.310; only a 60 um west gap with spine
       300 and channel 190 passes (5.231), and the plan had set that aside.
     - moderate
     - The trials were chosen with the column stack in the formula: spine and channel
       pairs that keep the tile tall enough, and whole-row margins.
     - "Area trials of release 2.1" record
   * - D8
     - The channel after rounding is 235.20 um at release 2.0 and would be 194.88 um, about
       82% of its usable tracks for some 447 wires against 68%; release 2.0's last hot spot
       at lane 1's strip opens into it, and the plan's figure of 2 tracks of overflow had
       no source.
     - moderate
     - The channel stays at least 210 um. Each trial is judged by overflow and the
       congestion map at lane 1's east end, and the figures name their runs.
     - trials T2 to T5, congestion maps and spine cuts ("Area trials of release 2.1"
       record)
   * - D9
     - Every pin moves with the outline: ``clk`` from x 1896.00 to about 1823.5 um, the
       north pins into the new channel, and the tile's 361 pins from 756 to 724 um of
       edge. Both floorplan checks compare every pin with the committed assignments.
     - moderate
     - ``scripts/pin_retarget.py`` moves release 2.0's assignments into the rule's region
       of each edge on the new outline, keeping names, edges, layers and order, and the
       integration notes give the new positions.
     - the script's unit test; the floorplan checks of the full pass
   * - D10
     - The input section's lower reach of 60 um moves 23,534 um2 from "empty" to "input
       section" without saving area, and room south of the input logic once doubled the
       overflow (lane 0 on the core's edge, release 2.0's trial 3).
     - moderate
     - Kept, and the record says the empty share fell by that relabelling alone. The
       congestion map at the section's south corners shows no hot spot.
     - area by region and congestion map of the full pass ("Area trials of release 2.1"
       record)
   * - D11
     - The plan froze the outline after global route with "timing near 2.0's", while the
       empty share, IR drop, fast-corner hold into the SRAMs, DRC and antennas are read
       only on a routed top, and the outline cannot change after the freeze.
     - moderate
     - The outline goals were written only after a routed top with 0 DRC, the cell bound
       met, the empty share below 6.0%, and sign-off's timing, power and IR checks run on
       it.
     - "Area trials of release 2.1" record; the full pass
   * - D12
     - Minor points: release 2.0 was described with the unrounded spine and channel and a
       30 um upper reach (37.80 um); a cut counts wires, so shorter wires do not lower it;
       the cell ratio binds at 1.512 times the synthesized cells before the absolute
       21,097; the specification's chain lengths, spine and ``clk`` position change; the
       evaluator change cannot be proved register by register against release 2.0.
     - minor
     - The plan's description was corrected, the specification updated, and the
       evaluator change is covered by the tile's unit bench, the locked bench and
       equivalence with the new RTL.
     - ``make unit-tile``; the locked bench at both levels; sign-off equivalence
   * - P1
     - Driving the SRAMs through their BIST port: a core reset during a table write by
       the controller lets the write be made at the next edge and the BIST enable drop
       at the one after, which the kit's rule on accesses beside a change of that enable
       forbids; a start during traffic breaks the same rule.
     - serious
     - The controller reaches the SRAMs through a select in front of the SRAM-facing
       flops; the BIST ports stay tied off, and the SRAMs keep one clock pin and their
       input hold. The select paths are timed as any other.
     - ``core_reset`` run (a core reset in each phase of a test); ``make
       unit-sram-reset``; hold at every SRAM pin in sign-off
   * - P2
     - Backgrounds of all zeros and all ones are clean codewords: a test cut short by a
       core reset leaves all-ones words that lookups take as valid, with no status bit
       and no count.
     - serious
     - Backgrounds 0x5555555555555556 and 0xAAAAAAAAAAAAAAA9, both uncorrectable; a
       test, finished or cut short, leaves the tables undefined until loaded again.
     - ``ecc`` run (lookups and scrub after a finished and an aborted test); the
       model's unit test of the backgrounds
   * - P3
     - An upset of a controller or select flop during traffic sends March data into a
       table, which keeps bad words for the rest of the run.
     - serious
     - The select is the three-copy running bit with the controller's active flag; only
       the keyed write sets the bit.
     - unit bench with the controller's flops and one running copy forced during
       traffic: no SRAM word changes
   * - P4
     - Release 2.1's power credits the SRAMs with 0.64 mW where their accesses need
       several milliwatts, so an IR and current-density run at test activity would not
       see them.
     - serious
     - The cause was traced (the power check weighs the Liberty's conditions by the
       product of the enables' duties); the access power enters by ``macro_mw``; release
       2.1 restated at 57.855 mW; IR and current density judged at test activity too.
     - "Power trace of release 2.1" record; the ``selftest_power`` power and IR run
   * - P5
     - The selects, compares and controller (about 1,100 synthesized cells) break the
       top's absolute bound of 21,097 placed cells.
     - serious
     - The bound becomes 20,994 plus 1.512 times the cells the release adds to the
       synthesized top, beside the ratio check.
     - ``make signoff-cells``, seen to fail with the bound tightened
   * - T1
     - With the select on the running bit alone, a bank read formed up to two cycles
       before the start is made but its lookup three cycles later is not, so one result
       a start leaves valid with the previous lookup's geometry.
     - serious
     - The select also needs the controller's active flag, which rises after the
       16-cycle wait; reads formed at or before the start and their lookups are made;
       the interface gives the window at the ports.
     - start in each cluster phase during traffic (project bench), results against the
       model
   * - T2
     - The tile ports table, the clocks section and the interface's ``test_mode`` entry
       kept the old test enable; the capture check passed when every unseen fault was
       only named.
     - serious
     - The three statements corrected, the tile's ``test_mode`` stated as unloaded; the
       check passes only when every fault is seen or on its own list of gates that no
       pattern can show, with 16 patterns.
     - ``make capture-check`` at both levels, failing on release 2.1's netlists
   * - T3
     - The planted faults were all first seen in steps 1 and 2, so a March with its down
       elements run upward, without step 5, or without the banks' compares in the down
       elements passed.
     - serious
     - Faults chosen so that each of steps 1 to 5 is the first to see one, both
       polarities and directions; an access monitor checks the whole sequence at every
       SRAM pin and the exact length.
     - the fault bench and the access monitor (``make unit``)
   * - T4
     - The SRAM output holds through a write, so a compare a cycle late passed.
     - moderate
     - The fault wrapper drives an unknown word in every cycle without a read; a fault
       first seen in step 5; mutants with the compare moved.
     - the fault bench; hand-drawn mutants ("Mutants" record)
   * - T5
     - One upset in a controller flop during a test could end it early with pass, or
       hang it with the running bit set for good.
     - moderate
     - A cycle count kept apart from the March ends every test at 5,140 cycles; a pass
       needs the March's end in that cycle (sequence-error bit); the results are in the
       tripled map.
     - controller flops forced during a test (unit bench)
   * - T6
     - A start accepted just before a core reset is performed after it and wipes tables
       that software reloaded; reading BIST_CMD back tells nothing.
     - moderate
     - The interface lists BIST_CMD among the writes a reset can leave performed before,
       after or both, and software reads BIST_STATUS after every core reset.
     - ``core_reset`` run (a start accepted just before the reset)
   * - T7
     - Whether the running bit gates a bank write and its written flag when formed or
       when made was open, so a crossing could be marked written over a word at B; m
       during a test was undefined.
     - moderate
     - Every gated decision is taken in the cycle it is formed from that cycle's voted
       bit; pairing, m and D go on during a test.
     - start in each cluster phase and an OFFSET write during a test (project bench)
   * - T8
     - A central compare would bring 384 read-data bits out of the strips, whose east
       ends already bound the overflow.
     - moderate
     - Each lane compares its own capture flops and returns one bit an SRAM; 20 wires a
       strip in all.
     - placement and global-route trial of release 2.2 (congestion map)
   * - T9
     - Stale figures: 5,142 against 5,140 cycles and 42.8 us; the four-state check's ID;
       scan and flop counts of release 2.1.
     - minor
     - The length derived once (busy 5,140 cycles, 42.74 us); the four-state check reads
       0x544F4623; scan figures from release 2.2's synthesis.
     - ``make reset-x``; the access monitor's count
   * - T10
     - ``make unit-sram-reset`` had no controller accesses; shift can present
       ``A_WEN`` and ``A_REN`` high together.
     - minor
     - Core resets during controller reads and writes added; the specification says
       the kit's Liberty characterizes the write with a read.
     - ``make unit-sram-reset``
   * - T11
     - A scrub write-back pending at the start was undefined.
     - minor
     - Dropped, and its address read again after the test.
     - ``ecc`` run (start right after a scrub find)
   * - T12
     - One wrong key only; the cell bound missed the register fields; the tile bound had
       no source; the power workload was undefined; the record's order was never tested.
     - minor
     - Every single-bit corruption of the key; the bound counts all cells the release
       adds; the tile's bound is release 2.1's; ``selftest_power`` defined; a run with two
       faults in one cycle.
     - ``settings`` run; ``make signoff-cells``; the fault bench
   * - PR1
     - The tile's gates (PW5) cost more than the plan showed: trial P1 left 4 cells under
       the tile's bound (repair and hold buffers +394 against 184 fewer synthesized
       cells), gated the flops that drive the ``pr_`` pins, for the reason the plan gives
       against gating the top's port registers, and are not needed, since P1's top alone
       gives 4 x 7.399 + 5.434 + 17.83 = 52.86 mW.
     - major
     - PW5 dropped. The tile is release 2.2's RTL and layout, and its views stay.
     - Trial P2; the release run's tile view checksums against release 2.2's
   * - PR2
     - The six gates of ``bank_q`` and ``table_q`` clock only flops that take the SRAMs'
       outputs, which the capture check cannot see, so their 12 stuck-at faults stay
       unseen; the six new flops lengthen the top's chains to 3,761 or 3,762 flops.
     - minor
     - The faults are listed with their cause in the capture check's accepted list:
       stuck-at-0 fails the self-test's compares of the other polarity, stuck-at-1 is
       release 2.2's circuit. The chain lengths are given in the integration notes.
     - ``make capture-check``; ``make scan-shift``; ``make unit-bist-faults``
   * - PR3
     - Nothing proved release 2.3's pins equal to release 2.2's. The gated registers no
       longer match release 2.2's register for register (761 flops hold where release
       2.2 loaded unused values), so the bench's 16 runs were the only evidence.
     - major
     - A bounded equivalence check of release 2.2's RTL against release 2.3's, at the
       boundaries where the held values are not read.
     - ``make formal-gates`` and ``make formal-gates-fault``
   * - PR4
     - With ``bank_q`` and ``table_q`` holding their last read, a self-test compare one
       cycle early or late no longer sees the fault wrapper's unknown output between
       reads, so a mistimed compare can pass (worked case: an early compare after a run
       cut short by a core reset).
     - minor
     - An assertion that every compare of the self-test takes a word captured at the edge
       before, with a fault run where the compare is a cycle off.
     - ``make unit-gates`` and ``make unit-gates-fault``
   * - PR5
     - A mutant that forces a new gate's enable to 1 is release 2.2's circuit and changes
       no output, so no run of the project bench catches it.
     - minor
     - The gate benches compute each group's load condition from the design's own tags
       and fail when a gated register changes outside it, with a fault run per gate with
       its enable at 1. Survivors of sign-off's draw are listed in ``runs/mutants.rst``
       with the test that catches each.
     - ``make unit-gates-fault``; sign-off's mutant group
   * - SP1
     - At the grade a tile data input has 8.316 - 6.0 - 0.25 - 0.756 = 1.310 ns. A
       three-level tree closes with about 0.15 ns spare, but ``vx_first`` loads all 204
       photon bits of the three lanes (68 a lane), not only the 114 endpoints under the
       grade, so the tree needs about 31 buffers, not 18.
     - minor
     - The plan counts the tree over all 204 loads and the trials read every
       ``vx_first`` endpoint.
     - Tile sign-off setup on the ``vx_first`` endpoints; ``make signoff-cells``
   * - SP2
     - The plan says hold is unchanged, but the stages sit behind different clock gates,
       so the zero-logic links between stages (``dzp`` from E2 to E8, 270 links a tile)
       and the scan links are timed again against the tile's +0.036 ns of hold. One
       delay cell on each ``dzp`` link alone would spend the cell headroom that S1
       leaves.
     - major
     - Hold at the fast corner in both modes and the hold buffers are read in every
       trial's record, and counted in the cell budget.
     - Tile and top sign-off hold; flat timing hold; ``make signoff-cells``
   * - SP3
     - The -0.11 ns between stages is the 5% derate on about 1.16 ns of clock path below
       the common point of launch and capture, not tree skew. A tighter skew bound (S3)
       does not remove it, and as tree skew it would gain 0.036 ns, not 0.07 ns.
     - minor
     - S3 gets no credit and is dropped from the closure sums.
     - Tile sign-off setup of E2, E9 and E10 with the clock paths
   * - SP4
     - S1 at about 1,044 cells leaves 261 of the tile's 1,305 cells of headroom. S4's
       count is wrong (three evaluators a tile, not twelve), and the first carry-save
       level of E2 registers 67 to 91 more flops an evaluator, so S1 with S4 reaches
       27,337 to 27,409 cells against 27,397 before clock and hold cells.
     - major
     - S4 is recounted before it is taken and budgeted with S1 and S2, including clock and
       hold cells. A narrower cut is registered if it does not fit.
     - Synthesis flop count; ``make signoff-cells``
   * - SP5
     - The core is 229 um2 away from a 225th row at 58% of the synthesized area, and S1
       adds about 14,100 um2 of cells. Sized by utilization, the tile would grow about
       four rows and move the top's outline and pins.
     - major
     - The tile's outline has been frozen since release 2.1 at 224 rows of 1,499 sites
       and is not sized again. The placed utilization rises and is recorded. The 58% is
       the starting figure that the outline came from, not a bound.
     - ``make check-floorplan``; the top's floorplan check; sign-off's outline
   * - SP6
     - Four tiles at 0.8 mW more leave 0.19 mW of the 3.39 mW margin for a top laid out
       again. At the tile's mean of 0.28 uW a cell, S1's 1,044 cells cost 0.30 mW before
       any upsizing.
     - minor
     - The margin is split before the trials, 0.7 mW a tile and 0.59 mW for the top, and
       each trial that meets timing gets a power run.
     - Sign-off power on the sustained workload and at the self-test's activity
   * - SP7
     - The 0.36 ns behind S1's 7.2 ns clock has no support. The ideal-clock column reads
       up to 0.458 ns above sign-off (root step +1.116 against +0.658), and the tree
       column is not within 0.03 ns either (root +0.285, E9 -0.135).
     - major
     - The correlation text is corrected. The synthesis clock is tried at 7.2 ns and
       taken to 7.1 ns if the root steps stay under +0.85 ns at global route. Every trial
       records each class by stage.
     - ``make stage-slack`` in every trial record; tile sign-off setup
   * - SP8
     - S4 removes the ``dz`` register, so a register-by-register proof has nothing to
       match, and an inductive proof fails without the invariant that the registered rows
       sum to ``r2 + dz*dz``.
     - minor
     - If S4 is taken, the cut is proved first as a combinational check of E2's radicand,
       then the rest register by register.
     - The cut proof and ``make formal-gates``; the bench's latency on every crossing
   * - FL1
     - The top's GDS writer counted the cell that holds the DEF's fill as taken, and that
       cell spans the die, so it drew no Activ fill ("0 pieces") and still exited 0. Activ
       stayed at 31.12% against 35%, and the windows at (0, 0) and (400, 0) under 25%.
     - serious
     - The fill and via cells are left out of the taken area, and the writer fails when it
       finds no room for Activ fill.
     - Sign-off's density deck on the top (AFil.g, AFil.g2)
   * - FL2
     - The top's abstract dropped every TopMetal obstruction, so a chip could route
       TopMetal over the macro's fill, and the integration notes still invited it. TopMetal
       fill 1.6 um inside the die breaks the 3 um filler spacing against chip TopMetal at
       the outline.
     - serious
     - Each column of TopMetal fill stands in the top's abstract as an obstruction, over the
       tiles too. The top's TopMetal fill stays 3.05 um inside the die. The integration
       notes say where the chip may route and which markers keep its fill out.
     - ``[[rebuilt]]`` on the top's LEF; doc/integration.rst
   * - FL3
     - The tile's views changed with its fill (obstructions from 1.0 um, Liberty from the
       fill-counting extraction), so the top was synthesized and laid out again, and the new
       top read +0.468 ns on ``u_xing_ctrl.cc_copy[2][0]`` to
       ``g_lane[1].u_lane_mem.bank_addr[5]`` in the flow's own timing, under the grade.
     - serious
     - The tile's fill keeps 2.5 um inside its outline, under the abstract's closed part,
       and the final extraction and the views are made without the fill. The tile's views
       equal release 2.4's, so the top is built as before.
     - ``[[rebuilt]]`` on the tile's views against release 2.4's; sign-off slack
   * - FL4
     - A cells ECO at the top could fill the empty memory column with filler cells again
       and take the Activ room away.
     - minor
     - The filler placement leaves the rows under hard blockages empty at both the fill stage
       and the ECO (no instance there in either), so no removal is needed. The GDS writer
       fails without Activ room.
     - The ECO drill's GDS; sign-off's density deck
   * - FL5
     - The keep-out stopped at Metal5, and 65.5 mm of the top's 149.5 mm of clock wire is on
       Metal5, under TopMetal1 fill.
     - major
     - The Metal5 segments of the clock and critical nets are obstacles for the TopMetal1
       fill, which leaves out every square right over one.
     - ``make fill-timing`` on the top
   * - FL6
     - The keep-outs cost the tile 5.4 points of Metal2, not 1.6, and 3.9 points of pieces
       were dropped for width or spacing, leaving Metal2 at 35.89%.
     - major
     - A piece that breaks the filler width or spacing loses only the offending part. Metal2
       fill is 28.5% of the tile, 37.7% with the drawn metal.
     - Sign-off's density deck on the tile
   * - FL7
     - Grounded fill bounds setup but not hold on clock branches, and sign-off's clock
       checks run on fill-blind parasitics.
     - major
     - Hold is judged on both parasitics: the flat timing check on sign-off's and
       ``make fill-timing`` on the grounded ones. Clock skew and the port registers' spread
       with fill are not judged (listed in the README).
     - ``make flat-timing``, ``make fill-timing``
   * - FL8
     - Power and drop are signed off on fill-blind parasitics, with 3.2 mW to the 56.0 mW goal.
     - major
     - The fill's power is measured on the grounded parasitics with sign-off's activity and
       recorded beside the figure (runs/release_2_5.rst).
     - The release record's power table
   * - FL9
     - The tile's fill came 1.0 um from its outline, inside the abstract's 2 um edge band,
       where the top's router holds wires only 0.21 um from an obstruction.
     - minor
     - The tile's Metal1 to Metal5 fill keeps 2.5 um inside the outline.
     - The tile's LEF equal to release 2.4's
   * - FL10
     - The fill settings' comments gave 0.45 um, 1.5 um and 0.5 um, where the stage used
       0.42, 1.0 and 0.0 um.
     - minor
     - The comments give the values in use.
     - Reading of ``flow/tof3_tile_route.tcl``
   * - FL11
     - Run times were quoted for the unfilled layouts, and the fill stage started five
       KLayout runs whatever the stage's threads.
     - minor
     - At most THREADS fill runs at once. The filled times are recorded with the release
       run.
     - runs/release_2_5.rst
   * - FL12
     - The lane check took only straps over a tile, but a strap up to 1.45 um outside one
       breaks the 3 um TopMetal filler spacing against the tile's fill.
     - minor
     - Straps within 3.05 um outside a tile count as lanes. The check fails when a lane is
       left out of the file.
     - The top's metal fill stage (``scripts/fill_lanes.py --check``)
   * - CL1
     - The top's ``power/instances.tsv`` gives the four tiles 0 W and the SRAMs only 0.64
       mW, 18.7 mW in all against the run's 52.80 mW, so a drop solved from it alone would
       run at about a third of the power.
     - serious
     - Each tile draws the tile run's 7.322 mW plus its own bound and each SRAM its access
       power from the configuration. The check fails unless each total is within 0.5% of
       its stated figure.
     - ``make fill-ir``
   * - CL2
     - A stuck-at-1 run counted as covered when its trace equalled the fault-free one,
       which is also what a force that never reaches the cell gives.
     - serious
     - Every faulted run records the forced pin's value and the gated clock's pulses, and
       a run without that witness fails. A stuck-at-1 force moved to the other gate must
       be reported unforced.
     - ``make sram-gates``, ``make sram-gates-fault``
   * - CL3
     - Release 2.5's capture run already saw every flag group's enable stuck at 0, through
       the ``~rst_n`` and ``bist_run`` terms, so the accepted row matched nothing and the
       planned bad input could not fail.
     - serious
     - Each group's directed pattern holds every ``bist_run`` copy at 0 and the core out
       of reset, sets the framing flops, and is judged alone. The stale row left the list.
     - ``make capture-check`` (top), ``make capture-check-directed-fault``
   * - CL4
     - In the lane miter, functional accesses could coincide with the self-test's select
       and ``tbl_op`` could change mid-access, both of which the top prevents, so the
       miter would fail on its own free inputs.
     - major
     - The top's guarantees are assumptions of the miter, each proved on its unit, and
       ``tbl_rdata`` is compared where the register file loads it after a read. The
       bridge's proof fails on a configuration reset, so the item stays open.
     - ``make formal-gates-consumer`` (fails)
   * - CL5
     - The ``stuck1`` task compared with release 2.2's lane, which loads its capture
       registers in every cycle too, so it says little against the fault-free lane.
     - major
     - A ``stuck1_consumer`` task compares with the current lane at the consumers. The
       stuck-at-1 rows count as redundant only where both proofs are complete, and stay
       listed misses now.
     - ``tests/capture_accepted_top.txt``
   * - CL6
     - Doubling each node's rise from the grounded fill undercounts the fill's
       capacitance, because grounded fill shields part of the neighbours' coupling, and a
       switch factor of 2 does not bound a faster aggressor.
     - major
     - The bound adds the estimated capacitance to the fill (rise plus shielded coupling)
       at k = 2 and k = 3, and judges k = 3. An extraction of the fill as nets of its own
       returned no wire-to-fill coupling, so the item stays listed.
     - ``make fill-clocks``
   * - CL7
     - The clock check had no pass bound for insertion delay and did not split the spread
       by clock.
     - major
     - The arrivals are judged against the Liberty views' insertion delays and the port
       registers' shift against the ports' slack, per clock and level. The excursions past
       the views are listed misses.
     - ``make fill-clocks``, ``make fill-clocks-fault``
   * - CL8
     - Removing the SRAM gates' rows from the accepted list would break ``make signoff``,
       since the capture check masks those registers.
     - major
     - The twelve rows stay, each naming the run summary that covers it, and the
       acceptance script checks that summary.
     - ``tests/test_capture_accept.py``
   * - CL9
     - The lane miter's fault copy fails on outputs compared in every cycle, so it never
       shows that the qualified comparisons can fail.
     - minor
     - Two fault copies differ only at a qualified point (no table capture after
       register-port reads, a stale word at a self-test compare), each to fail on its named
       assertion. ``fault_read`` fails at step 6 on a auxiliary invariant instead, and
       ``fault_stale`` was not run.
     - ``make formal-gates-consumer-fault`` (not met)
   * - CL10
     - The drop's bad input tested a solver error, the self-test case took another bound
       than the sustained one, and the tile's self-test case was undefined.
     - minor
     - The bad input gives one instance a power over the limit. The self-test case takes
       the larger of the two bounds per instance. The tile's sustained case covers its
       self-test case, because the top's self-test run reuses the tile's sustained power.
     - ``make fill-ir-fault``
   * - CL11
     - The carry-chain trace named reports that are not in the build, and the synthesis's
       own worst path was not the tile's worst path.
     - minor
     - A rerun of the tile's synthesis gave a netlist equal to the build's byte for byte,
       and the record traces both paths.
     - ``runs/carry_chains_2_6.rst``
   * - CL12
     - The own drop and skew figures must not judge agreement with sign-off's, and the
       stuck-at-0 criterion should require exactly the gate's own failure bits.
     - minor
     - Our figures on sign-off's parasitics stand beside sign-off's for comparison only. A
       stuck-at-0 fault is seen only when BIST_STATUS and BIST_FAIL name exactly its lane
       and SRAM.
     - ``make sram-gates``, ``make fill-ir``
   * - CX1
     - The SRAM capture gates' twelve faults rested on reasoning.
     - major
     - All twelve run on the final netlist. The stuck-at-0 faults are seen by the self-
       test and the stuck-at-1 traces are equal. The stuck-at-1 faults are proved on the
       RTL to change no output where it is used, so those six rows read redundant and name
       the proofs.
     - ``make sram-gates``, ``make formal-gates-consumer``
   * - CX2
     - The flag groups' decode was never exercised by the capture check.
     - minor
     - A directed pattern per group, judged alone.
     - ``make capture-check`` (top)
   * - CX3
     - Clock skew, insertion delay and the port registers' spread with the fill were not
       judged.
     - major
     - Measured at both levels and three corners. The spread passes. The latest arrival
       runs up to 69 ps past the views, a listed miss.
     - ``make fill-clocks``
   * - CX4
     - The drop and current density at the fill's power bound were not judged.
     - major
     - Solved at both levels, sustained and at the self-test's activity, all within the
       limits.
     - ``make fill-ir``
   * - CX5
     - Synthesis at 7.2 ns kept carry chains, untraced.
     - minor
     - Traced. The tile's worst path holds no adder, so no change pays, and nothing was
       changed.
     - ``runs/carry_chains_2_6.rst``
   * - CX6
     - The lane memory's difference from release 2.2 at power-up was argued to stay inside
       the lane, and the first consumer proof did not decide: the bridge's unit proof
       failed with raw resets, free clocks and a free host, and the lane tasks'
       induction failed at depth 10.
     - major
     - The SRAMs return a free word shared by the copies, the miter's invariants say where
       each capture register's value comes from, and the bridge's proof takes the top's
       reset synchronizers, the port's handshake and at least two ``clk`` edges per
       ``cfg_clk`` period. Every task proves; each fault copy fails on its own assertion.
       The design is unchanged.
     - ``make formal-gates-consumer``, ``make formal-gates-consumer-fault``
   * - CX7
     - ``make capture-check-faults`` at the top failed, counting 176 of 188 faults unseen
       through SCE.
     - minor
     - The bench labels a gate open through SCE in every pattern before its flops; 188 of
       188.
     - ``make capture-check-faults`` (top)
