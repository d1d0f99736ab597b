Amboseli-TOF design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it, and
a second review of the plan followed. Each fault was shown with a worked case, and the
plan was changed as stated. Rows R1 to R13 come from the plan review and rows S1 to S6
from the second review. The test of each row is the testbench run named by its plusarg
or the synthesis, placement, global-route or sign-off run named, and the results of
all of them are recorded in ``runs/``.

Both reviews worked their cases with the three photon lanes of the plan. The first
synthesis then set ``N_LANES`` to 2, which lowers the signal counts of R10 and R11.
Every fix stands at two lanes, and the specification's floorplan section derives the
sizes again.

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
     - The root is spread over E3 to E8, with 5, 3, 2, 2 and 2 bits in E3 to E7 and
       the last bit in E8 with dt. The early bits work on short remainders, so only
       E3 takes five. The evaluator has 11 stages and the latency is 20 of 23 cycles.
     - placement run, slow-corner timing per evaluator stage
   * - R10
     - About 370 lane strip signals could leave the SRAM column only at its ends,
       with no vertical channel, and the register file had under 20 um at the north.
     - serious
     - A 150 um vertical channel east of the memory column, and the register file
       and bridge below lane 0.
     - global-route run of the top, overflow and congestion map
   * - R11
     - A 160 um spine gives 762 horizontal tracks on Metal3 and Metal5, and the cut
       east of the reduction needs about 660 signals before logic and power.
     - serious
     - Spine of at least 220 um set from global-route congestion, the photon time
       sent as one field (68 bits a lane), and a die sized from the blocks.
     - global-route run of the top, outline recorded at RTL freeze
   * - R12
     - With a 0.3 ns SRAM clock advance, A_DIN hold slack was -0.45 ns at the slow
       corner on about 450 pins.
     - moderate
     - The SRAMs are clocked about 0.7 ns early at the slow corner, and hold repair
       covers the rest.
     - sign-off timing, routed hold at both corners on every SRAM pin
   * - R13
     - A 60 um lane strip with 263 scan flops and the SECDED logic was at 66%
       utilization before hold cells.
     - moderate
     - Lane strips about 70 um high.
     - placement run, strip utilization in the floorplan check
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
     - ``test=ecc``, ``test=core_reset``
   * - S3
     - One upset in the last flop of the core reset synchronizer reset the whole
       core, clearing all three copies of every register.
     - serious
     - Fixed. Three synchronizers kept through synthesis, and the reset tree follows
       their majority.
     - ``test=core_reset``, synthesis run with the three synchronizers kept
   * - S4
     - A core reset asserted just after an SRAM clock edge changed the SRAM's address
       and enables inside its hold window and could corrupt a table word.
     - moderate
     - Fixed. The SRAM-facing flops have no reset and change only at clock edges.
     - ``test=core_reset``, four-state reset simulation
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
