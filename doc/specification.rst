Amboseli-TOF specification
==========================

Amboseli-TOF is a hard macro in IHP SG13G2 for the Level-1 trigger ASIC of the
detector's precision timing layer. Each ASIC serves one sector, and 36 of them cover
the layer. The macro matches the sector's photon clusters to the vertices found by the
track trigger and flags photons that arrive later than a flight from the primary vertex
allows. For each bunch crossing it keeps the two most energetic clusters, holds them
until that crossing's vertices arrive, tests each photon against each of up to twelve
vertices by time of flight, and sends one 84-bit result east. The core clock runs at
120.24 MHz, three cycles per 40.08 MHz crossing, and the configuration clock at 20 MHz.

The ports, word formats, register map and the rules seen from outside are in the
Amboseli-TOF interface document. This document explains how the design produces them,
and gives the floorplan, clocking, power, test and verification plan.

The design
----------

Both input streams arrive at the west edge without backpressure. The cluster stream
brings up to nine 64-bit clusters per crossing, three per cycle, and the vertex stream
up to twelve 32-bit vertices, four per cycle. The vertex stream arrives long after the
cluster stream, up to 160 crossings later, so the clusters wait in a buffer.

In the top level the input stage registers both streams. A merge network keeps the
two most energetic clusters of a crossing, one per photon lane, and each lane writes
its cluster into its own 256-word bank. When a crossing's vertices start to arrive, each
lane reads the paired crossing back from its bank, looks the cluster's cell up in its
own 512-word geometry table, and presents the photon to the broadcast. The broadcast
sends the two photons to four evaluator tiles. Tile t owns vertex word t of each
cycle, so it sees vertices t, t+4 and t+8 of a crossing, one per cycle, and runs one
evaluator per lane. That gives four hypotheses per lane per cycle and one full
decision per crossing. Each tile keeps the best vertex of each lane over its three
cycles, and a central reduction picks the best of the four tiles, applies the delayed
test and sends the result to the east pins.

The number of photon lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane count ``N_LANES`` is a constant of the package ``tof_pkg`` and is 2. The
design accepts 2 to 4 lanes, and the count was chosen at the first synthesis as the
one that brings the four tiles and the top nearest the 76,000 cells planned for the
block. The first-synthesis run counted these cells.

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - Tile
     - Top
     - Four tiles and the top
   * - 2
     - 15,371
     - 12,434
     - 73,918
   * - 3
     - 23,077
     - 15,975
     - 108,283

Two lanes come nearest, so the block holds four SRAMs (a 256x64 bank and a 512x64
table in each lane), each tile runs two evaluators, and the result word is
36 x 2 + 12 = 84 bits. Four lanes would be larger still.

One crossing, worked through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take cluster crossing 41 with D = 8, WEIGHTS = 0x00040210 (``w_t`` 16, ``w_z`` 2,
``shift`` 4), THR_CHI2 = 500 and THR_DT = 20.

1. In the crossing's first cycle the cluster words carry energies 300 and 1200 (cell
   37, time 540, pointing z 30), and in its second cycle 650 and another 1200. The
   merge puts the first 1200 in lane 0, because an energy tie goes to the earlier
   cycle, and the second 1200 in lane 1. The 650 and the 300 are dropped.
2. In phase 0 of crossing 43 each lane writes its cluster, with the lane valid bit and
   its SECDED code, to address 41 of its bank.
3. The vertex crossing whose phase 0 falls in cluster crossing 49 is paired with
   crossing 49 - 8 = 41. In phase 1 of crossing 46 each lane reads address 41,
   corrects the word and then looks cell 37 up in its table. Lane 0's table gives
   ``r2`` = 160000, ``zcell`` = 300 and ``toff`` = 20, so ``tcl`` = 540 - 20 = 520.
   The photon waits in the lane until the vertex framing needs it.
4. The vertex crossing holds vertex 0 (z 10, t 0) in word 0 of its first cycle and
   vertices 5 (z -45, t -30) and 6 (z 80, t 25) in words 1 and 2 of its second cycle.
   Tile 0 therefore evaluates vertex 0, tile 1 vertex 5 and tile 2 vertex 6.
5. For vertex 0, dz = 290, the radicand is 160000 + 84100 = 244100 and the flight
   path is 494. Then dt = 520 - 0 - 494 = 26, dzp = 20, and
   chi2 = (16 * 676 + 2 * 400) >> 4 = 11616 >> 4 = 726. Vertex 5 gives dt = 22 and
   chi2 1187, and vertex 6 gives dt = 39 and chi2 1833.
6. The reduction picks vertex 0 with chi2 726. The residual to the primary vertex is
   26 (260 ps). Since 726 > 500 and 26 > 20, lane 0 is flagged delayed, and its lane
   field reads 0xC00B5801A.

The pipeline and the latency budget
-----------------------------------

The latency is counted from vertex word 0 at the west pins, in cycle V, to
``res_valid`` at the east pins. Edge k is the k-th rising ``clk`` edge after cycle V
begins.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 1
     - ``in_stage``, at the west pins
   * - 2
     - tile input register, after the spine
   * - 3 to 13
     - evaluator stages E1 to E11 for slot 0, with slots 1 and 2 one and two edges
       later
   * - 14, 15
     - running best, loaded with slot 0 and then taking slot 1
   * - 16
     - tile best, the ``pr_`` output flops, into which slot 2 is compared
   * - 17
     - gather register in ``reduce``
   * - 18, 19
     - best of four, then the delayed flag and the result word
   * - 20
     - ``out_stage``, at the east pins

That makes 20 cycles against the specification's limit of 23. The three spare cycles
are kept for repeater stages that the layout may need on the spine. The latency is
fixed by the pipeline and counted from the vertex framing, so it is the same in all
crossings and for all three framing offsets.

The photons must be in the broadcast register in the cycle in which ``vx_first``
reaches the tiles. The bank read for the vertex crossing in cluster crossing n is
formed in cluster phase 0 of crossing n-3 and made by the bank in phase 1, and its
photons reach the broadcast register 9 cycles after the read was formed. With steady
framing that is early enough for each offset of 0, 1 or 2 cycles between the two
framings. The photons then wait in the broadcast register for 0 to 2 cycles, until the
vertex framing comes, and the register loads the next read three cycles after the
last. Because the read has a fixed phase, it never meets the bank write, which is
always in phase 0. A cluster re-alignment shortens a crossing, and a vertex crossing
whose photons cannot arrive in time is sent as not written.

Units
-----

.. list-table:: Top level (``tof_top``)
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``in_stage``
     - registers the cluster and vertex streams at the west pins
   * - ``xing_ctrl``
     - triplicated phase counters of both streams and the cluster crossing counter,
       framing checks and re-alignment, written flags of the 256 bank addresses,
       pairing and the buffer offset in use
   * - ``merge``
     - keeps the two most energetic clusters of a crossing, over two stages if
       timing asks for it
   * - ``lane_mem``
     - one per lane. The bank and the table with their SECDED encoders and decoders,
       the access schedule, the scrub and the photon register.
   * - ``bcast``
     - sends the photons and each tile's vertex to the four tiles
   * - ``reduce``
     - gathers the four tiles' partial results, picks the best of four and applies
       the delayed test
   * - ``out_stage``
     - registers the result at the east pins
   * - ``reg_bridge``
     - the register port on ``cfg_clk`` and its handshake into the core domain
   * - ``reg_file``
     - the triplicated registers, status, error counters and table commands
   * - ``reset_sync``
     - one reset synchronizer for each clock, each made of three two-flop
       synchronizers and a majority vote

.. list-table:: Tile (``tof_tile``, instances ``u_tile0`` to ``u_tile3``)
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``tile_in``
     - the tile's input registers
   * - ``evaluator``
     - two, one per lane, stages E1 to E11 with the running best
   * - ``tile_best``
     - the best chi2 and slot of each lane over the tile's three vertices and the
       slot-0 residual, registered at the tile outputs

Wrappers hold the kit cells that the RTL names: ``sram_256x64``, ``sram_512x64``,
``clock_gate`` and ``sync_2ff``. The SRAMs' BIST inputs are tied off, ``A_DLY`` is
tied to 1 and the write mask is all ones. Sizes and widths are constants of
the package ``tof_pkg``, derived from ``N_LANES``, and no instance overrides a
parameter.

Tile ports
~~~~~~~~~~

The tile's inputs are registered at its edge and its outputs are driven by flops.
Lane l of a bus occupies bits [W*l+W-1 : W*l], with W the field width.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the top's voted and synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift enable. The clock gates' test enable is ``scan_en`` or ``test_mode``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - the tile's scan chain, inserted after synthesis
   * - ``bc_valid``
     - in
     - 2
     - photon valid
   * - ``bc_tcl``
     - in
     - 15 x 2
     - cluster time minus the cell's time offset, signed
   * - ``bc_r2``
     - in
     - 24 x 2
     - radius squared
   * - ``bc_zcell``
     - in
     - 14 x 2
     - cell z
   * - ``bc_zpnt``
     - in
     - 14 x 2
     - pointing z
   * - ``vx_first``
     - in
     - 1
     - high in slot 0 of each vertex crossing
   * - ``vx_valid``
     - in
     - 1
     - this slot's vertex is valid
   * - ``vx_z``, ``vx_t``
     - in
     - 14 each
     - this slot's vertex
   * - ``cf_wt``, ``cf_wz``
     - in
     - 8 each
     - weights
   * - ``cf_shift``
     - in
     - 5
     - shift
   * - ``pr_valid``
     - out
     - 1
     - the partial results of one crossing, for one cycle
   * - ``pr_hit``
     - out
     - 2
     - the lane had a valid hypothesis in this tile
   * - ``pr_chi2``
     - out
     - 16 x 2
     - best chi2, 0xFFFF without a hit
   * - ``pr_slot``
     - out
     - 2 x 2
     - slot of the best, ties to the lower slot, 3 without a hit
   * - ``pr_resid``
     - out
     - 14 x 2
     - slot-0 residual, saturated, -8192 if the slot-0 hypothesis is invalid

The tile captures the broadcast photons in the cycle in which ``vx_first`` is
presented, so the ``bc_`` inputs need to be valid in that cycle only. A photon takes
68 bits a lane on the broadcast, and a tile returns 66 bits of partial results
besides ``pr_valid``. If the tile samples ``vx_first`` at edge k,
the ``pr_`` flops load at edge k+14 and the top's gather register samples them at
edge k+15, which is the top's edge 17. After reset the ``pr_`` outputs read valid 0,
hit 0, chi2 0xFFFF, slot 3 and residual 0x2000. A vertex crossing cut short by a
re-alignment still gives one ``pr_valid`` at its own edge k+14, with meaningless
contents, and the top sends that result as not written. The reduction ranks a tile's
best by chi2 and then by the index 4*slot + tile, and takes the residual from tile 0.

Memories and their schedule
---------------------------

Each lane has one bank (``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``sram_256x64``) and
one table (``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``sram_512x64``), four SRAMs in
all. The SRAM
samples its inputs at the rising clock edge, and its output changes after it. The
slow-corner Liberty gives a clock-to-output of about 5.2 ns for the bank and 6.4 to
6.6 ns for the table at the loads and slews expected here, out of 8.07 ns that the
period leaves after the setup uncertainty. We therefore capture each SRAM output in
a flop placed beside the pin, with no logic before it, and drive each SRAM input
straight from a flop. Those SRAM-facing flops have no reset. They load every cycle
from logic that is reset, so an asynchronous core reset changes an SRAM input only at
a clock edge and cannot disturb an access.

The three cycles of a cluster crossing are shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Cluster phase
     - 0
     - 1
     - 2
   * - Bank
     - write of crossing c-2
     - read for the vertex crossing in crossing c+3
     - idle
   * - Table
     - register-port access
     - photon lookup
     - scrub read or write-back

The write of crossing c is formed in phase 2 of crossing c+1, when the run enable is
sampled, and made in phase 0 of crossing c+2, after the merge has seen all of the
crossing's words and the encoder and the SRAM input flops have had their cycles. The
read for the vertex crossing in crossing n is formed in phase 0 of crossing n-3, at
address (n - D) mod 256, and made in phase 1. The table lookup follows the bank read
by a fixed 3 cycles, so it falls in phase 1 while the framing is steady. After a
cluster re-alignment it can fall in another phase, and the interface document gives
the order of the accesses that it then meets. The read of crossing n-D must follow its
write, so n-D+2 must be at most n-3, which gives D_MIN = 5. At D = 5 the read follows
the write by one cycle. The upper end, 160 crossings, is the specification's buffer
depth, and it stays below the 256 addresses, so an address is not rewritten before it
has been read.

The scrub reads one table address per crossing and steps through all 512 in
512 x 3 x 8.316 ns = 12.8 us, longer only by the crossings spent on write-backs. A
word that a scrub read finds correctable is written back, corrected, in the next
crossing's phase 2, so one scrub read at most is in flight. A register-port write to
that address in the phase 0 between them cancels the write-back, so the newer word is
kept.

The evaluator
-------------

For a photon (``tcl``, ``r2``, ``zcell``, ``zpnt``) and a vertex (``zvtx``, ``tvtx``)
the evaluator computes the flight path ``l = floor(sqrt(r2 + dz*dz))``, the residual
``dt = tcl - tvtx - l`` and ``chi2 = min(0xFFFF, (w_t*dt*dt + w_z*dzp*dzp) >> shift)``,
with ``dz = zcell - zvtx`` and ``dzp = zpnt - zvtx``. Lengths are in units of light
travel per 10 ps, so the flight path is already a time. The widths are exact.

* ``dz`` and ``dzp`` fit in 15 bits signed, with magnitudes up to 16383.
* The radicand is below 2^24 + 2^28, so it fits in 29 bits, and the root is at most
  16887.
* ``dt`` lies between -41461 and 24575, so 17 bits signed hold it without wrap.
* ``dt*dt`` is below 2^31 and ``dzp*dzp`` below 2^28. With 8-bit weights the sum stays
  below 2^39, inside the 42-bit field.

The squares and the weight products use Baugh-Wooley partial products, as described
in The Case for HPM-Based Baugh-Wooley Multipliers, section 3. That section inverts
the most significant bit of the first N-1 partial-product rows and every bit but the
most significant of the last row, and adds a constant. As in section 3.1 of the same
report, we reduce the rows on a regular logarithmic-depth tree instead of an array.
Our trees use 3:2 counters, which take three rows to two per level, and a final
carry-propagate adder. The weights and squares are unsigned, so they enter the signed
array with a zero sign bit on top (9-bit weights, a 33-bit ``dt*dt`` and a 29-bit
``dzp*dzp``). Without that bit a weight of 200 would count as -56. Both weight
products share one tree. The three squarers are folded on the symmetry of a square:
each product a_i*a_j with i < j is formed once and placed one column higher, and
a_i*a_i is a_i, which halves their trees.

.. list-table:: Stage plan
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - E1
     - differences ``dz``, ``dzp`` and ``tcl - tvtx``
   * - E2
     - radicand ``r2 + dz*dz``, with ``r2`` entering as one more row of the squarer's
       tree, and ``dzp*dzp``
   * - E3 to E7
     - square root, restoring digit by digit, 5, 3, 2, 2 and 2 root bits
   * - E8
     - the last root bit and ``dt``
   * - E9
     - ``dt*dt``. Copies ``w_t``, ``w_z`` and ``shift`` as slot 0 of a crossing
       enters.
   * - E10
     - weighted tree and the low 21 bits of the 42-bit final add. The shift copy
       moves on with slot 0.
   * - E11
     - the high 21 bits of the final add, shift, saturation and the chi2 register

We estimate the root at about 2 ns per bit at the slow corner, against about 7 ns of
logic per stage once the uncertainty, the flop overheads and the 5% OCV are taken from
the 8.316 ns period. Each root bit compares a remainder that is one bit wider than the
last, so the early bits are cheap and the late ones dear. The fifteen bits are
therefore spread as 5, 3, 2, 2 and 2 over E3 to E7, and the last bit has no register
of its own but feeds the subtraction of E8. The latency is the same as with three
bits a stage. The placed timing of each stage is checked at the first placement, and
a stage that misses is split while the RTL is cheap to change, using a spare cycle of
the latency budget.

A crossing whose ``vx_first`` the tile samples at edge k uses the ``w_t``, ``w_z``
and ``shift`` that the tile's input registers held at edge k+8, all three from that
one edge, so a WEIGHTS write never splits a crossing between two settings.

E11 registers the chi2 of slots 0, 1 and 2 at edges k+11, k+12 and k+13. The running
best loads slot 0 at k+12, whatever its value and with the no-hit value when that
hypothesis is invalid, takes slot 1 at k+13 only if its chi2 is strictly lower, and
slot 2 is compared straight into the ``pr_`` flops at k+14. The earlier slot
therefore wins a tie, and an invalid hypothesis never wins. The slot-0 residual is
kept beside it, saturated, or -8192 when the slot-0 hypothesis is invalid.

Framing and its corner cases
----------------------------

The exact rules are in the interface document. ``xing_ctrl`` keeps a phase counter for
each stream and the cluster crossing counter in three copies, and each copy loads the
majority of the three in each cycle. The ``first`` inputs only check and re-align the
counters. Everything else, including the merge, follows the voted phase, so a single
missing or extra ``first`` sets status bits and nothing more.

A stream re-aligns only when ``first`` arrives in the same wrong phase twice, three
cycles apart. That covers a front end that restarts in another phase, and an upset
that the vote could not correct. On the cluster stream, the crossing cut short and the
crossing before it may hold clusters of two framings, so their writes are suppressed
and their written flags cleared. On the vertex stream, the crossing cut short and the
one before it are sent with all lanes invalid. Both keep the fixed latency, so their
results can come one or two cycles apart.

The buffer offset is taken at the bank read, so each vertex crossing is paired with
exactly one D. The first result read with a new D is sent as not written, because the
crossing it reads may not be the one that the new pairing expects. The weights and
shift are copied when slot 0 reaches their stage, and the thresholds when a crossing's
partial results reach ``reduce``, so each result uses one consistent setting. The
register port acknowledges a write at least two ``cfg_clk`` periods (100 ns, 12
``clk`` cycles) after the core has performed it, through the acknowledge synchronizer.
The earliest use of a setting, the forming of the bank read, comes at most 10 cycles
before its vertex crossing is framed at the pins. Results of vertex crossings framed
after ``reg_ack`` rose therefore always use the new setting.

A result that the top sends as not written, after a pairing mismatch or a vertex
re-alignment, is blanked in ``reduce`` through status bit 3, although the tiles may
have seen valid photons for it. The lane valid bits of a result are those of the
broadcast. The memory errors of a result are counted when its side information
reaches ``reduce``, 6 cycles after the tiles' ``vx_first``, and scrub finds are
counted as they happen.

After a core reset nothing in the bank is trusted. The written flags are cleared, so
results are sent as not written until crossings have been written again. The staging
of table commands is forgotten, so a command that software issued before the reset is
rejected with STATUS[5] instead of writing cleared data to entry 0.

Radiation tolerance
-------------------

The macro sits in a radiation-tolerant ASIC, so state that lives for many crossings is
protected.

* The framing counters and the registers of the map, all but TBL_RDATA0 and
  TBL_RDATA1, are held in three copies. Each copy loads the voted value every cycle on
  an ungated clock, so an upset is corrected at the next edge and does not accumulate.
* Each reset tree is driven by the majority of three two-flop synchronizers, each
  cleared by its reset pin. One upset synchronizer flop cannot reset the core and
  clear all three copies of the registers. The synchronizers carry keep attributes,
  and the synthesis script keeps them apart.
* Banks and tables carry a SECDED code. Each read corrects a single error and
  reports a double error, and both are counted.
* The tables hold their contents for the whole run, so each is scrubbed and corrected
  words are written back. A single upset is therefore repaired within one scrub pass
  of 12.8 us, long before a second upset in the same word is likely.

An upset in the datapath registers can spoil the crossings in flight and no more.

Floorplan
---------

The floorplan follows the data flow, which runs west to east.

::

            north: reg_*, cfg_clk, cfg_rst_n (above the channel)
    +----------------------+---------+-----------+----+-----------+---+
    | (no macro)           |         |           |    |           |   |
    | bank 1 (R0)          |         |  u_tile0  |    |  u_tile1  |   |
    | lane 1 strip         | channel |   (R0)    |    |   (R0)    |   |
    | table 1 (MX)         |         |           |    |           |   |
  W |== in_stage, merge == spine: bcast, reduce ========== out_stage ==| E
    | bank 0 (R0)          |         |  u_tile2  |    |  u_tile3  |   |
    | lane 0 strip         |         |   (MX)    |    |   (MX)    |   |
    | table 0 (MX)         |         |           |    |           |   |
    | reg_file, reg_bridge |         |           |    |           |   |
    +----------------------+---------+-----------+----+-----------+---+
            south: clk, rst_n, scan_en, test_mode, scan_in, scan_out

The west column holds the four SRAMs, unrotated, one lane in each tile row. Each SRAM
has all its pins on one 784.48 um edge, on the bottom edge in R0. In each lane the bank
(R0, pins down) faces its table (MX, pins up) across a lane strip that holds the lane's
capture flops, codes and schedule. Metal1 to Metal4 are blocked over the SRAMs and
Metal5 runs east to west, so the strips reach the spine through a vertical channel
east of the column. The register file and bridge sit below lane 0, and the register
port's wires come down the channel from the north pins.

The four tiles form a 2 by 2 quad east of the channel. A spine runs west to east at
mid-height between the tile rows. It holds the input stage and the merge at its west
end, the broadcast and the reduction in the middle and the output stage at its east
end. The north tiles are placed R0 and the south tiles MX, so the signal pins of all
four tiles face the spine. The broadcast and the gather therefore never run between
SRAM strips. The spine carries the vertices (29 bits for each tile and ``vx_first``),
the broadcast (136 bits), the gather (66 bits from each tile and ``pr_valid`` of tile
0) and the result (85 bits).

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 22 20 58

   * - Item
     - Size
     - Derivation
   * - Bank
     - 784.48 x 118.78 um
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, from the kit's LEF
   * - Table
     - 784.48 x 191.34 um
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, from the kit's LEF
   * - Lane strip
     - about 70 um high
     - 263 scan flops and the SECDED logic fill a 60 um strip to 66% before hold
       cells, and a 70 um strip to about 57%. The floorplan script uses 72 um.
   * - Lane
     - 382 um high
     - 118.78 + 72 + 191.34 um, so one lane fits in each tile row of 725.76 um
       with room to spare
   * - Vertical channel
     - 150 um
     - about 250 strip signals (54 bits from the merge and 68 photon bits to the
       broadcast in each lane, and a few controls) on the vertical Metal2 and Metal4,
       which offer 625 tracks at a 0.48 um pitch, so 40% are used before power
   * - Tile
     - 601.44 x 725.76 um
     - the tile's flow sizes its core from the synthesized cell area with every flop
       counted as a scan flop (248,464 um2 at the first placement). At 58% that is
       428,400 um2, which at a height 1.2 times the width gives 190 rows of 1243 sites
       (596.64 x 718.20 um). The tile adds one row at the top and bottom and 2.4 um
       at each side.
   * - Channel between tiles
     - 40 um
     - plain channel, the specification's maximum
   * - Spine
     - 226.8 um high
     - the core height less two tile rows, at least 220 um. Metal3 and Metal5 give
       1080 horizontal tracks at 0.42 um. The cut east of the reduction carries the
       broadcast to the east tiles (136), their vertices, ``vx_first``, weights and
       reset (81), their partial results (132) and the result (85), about 434
       signals or 40% of the tracks, before logic and power.
   * - Margin
     - 30.24 um
     - eight rows, for the power ring and pin access on each side
   * - Die
     - 2260.44 x 1738.80 um
     - the blocks set the width, 30.24 + 784.48 + 150 + 601.44 + 40 + 601.44 + 20
       + 30.24 = 2257.84 um with at least 20 um east of the quad for the output
       stage. At 1.3:1 that asks for a height of 1736.8 um, so a core of 1676.3 um,
       rounded up to 444 rows (1678.32 um). The die is then 1738.80 um high and
       2260.44 um wide, which leaves 22.5 um east of the quad, and the core height
       less the two tile rows (2 x 725.76 um) is the spine.

The top's floorplan script builds the outline from the tile's LEF and the SRAMs' by
the rules of this table, so the die follows the tile until the outline is fixed at
RTL freeze. The spine's height is then checked against the global-route congestion of
the top.

Lane 1 stands on the spine's upper edge and lane 0 hangs from its lower edge, each
with its bank above its table. Between them, at the west end of the spine, about
234 um hold the input stage and the merge beside the west pins. The register file
and bridge fill the 340 um below lane 0, and the 332 um above lane 1 hold no macro.

The spine is not a plain channel, because it holds the broadcast and reduction logic.
The only plain channel is the 40 um gap between the west and east tiles of each row.

Pins
~~~~

Cluster and vertex inputs (329 pins) are on the west edge between the two lanes, next
to ``in_stage``. Results (85 pins) are on the east edge within the spine. The register
port, ``cfg_clk`` and ``cfg_rst_n`` (77 pins) are on the north edge above the vertical
channel. ``clk`` is on the south edge below the centre of the quad, with ``rst_n``,
``scan_en``, ``test_mode`` and the scan ports beside it. The flow writes the
pin order from these rules, with horizontal pins on Metal3 and Metal5 and vertical pins
on Metal2 and Metal4. A tile has all its signal pins on its bottom edge in R0.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 8.316 ns
     - 120.24 MHz, three cycles per bunch crossing, 40 ns in scan shift
   * - ``cfg_clk``
     - 50 ns
     - asynchronous to ``clk``, 40 ns in scan shift

The ``clk`` tree starts at the south pin and feeds the four tile clock pins, the top's
flops and the SRAMs. Each tile's own clock latency comes from its timing view, and the
top's tree is balanced so that the tiles' internal flops and the top's flops see the
same arrival. The SRAM inputs need about 1.05 ns of hold at the slow corner and 0.41 ns
at the fast corner, so the SRAMs are clocked about 0.7 ns (slow corner) ahead of the
lane strip's flops. That also gives the SRAM read path the same 0.7 ns. Hold repair
covers the rest. ``cfg_clk`` enters at the north edge and has a small tree over the
bridge.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) switch the evaluators' datapath
registers when they carry no hypothesis, the photon registers between crossings and
the merge's data registers. Their test enable is ``scan_en`` or ``test_mode``. Valid
bits, slot tags, running bests, the slot-0 residual, framing counters and the
triplicated registers are never gated, because each of them must load a new value in
every crossing even when no data arrive.

Power
-----

A tile has Metal1 rails tied through vertical Metal4 straps to horizontal Metal5
straps, and the Metal5 straps are its supply pins. The top has a ring and a mesh of
vertical TopMetal1 and horizontal TopMetal2 straps, and drops to the tiles' Metal5
straps and to Metal5 straps that cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``). The top's own cells have Metal1 rails that drop straight
to the TopMetal1 straps through stacked vias.

The static drop limit of 3% per rail is shared between the levels, because their drops
add. A tile may drop 1% (12 mV at 1.2 V) from its pins, and the top 2% (24 mV) from its
ring to the tile pins and its own cells. The top is judged with its feed points on the
ring. The currents come from the activity of the sustained testbench run. A script of
ours checks the current of each power-grid segment against the technology LEF's DC
current-density limits.

Scan
----

All flops are scan flops, the SRAM-facing flops included, and scan is inserted after
synthesis. Chain t (0 to 3) runs on ``clk`` from ``scan_in[t]`` through a share of the
top's ``clk`` flops and then through tile t's own chain to ``scan_out[t]``. Chain 4
holds the ``cfg_clk`` flops. No chain mixes clocks. In ``test_mode`` both reset
synchronizers are bypassed, so the reset trees follow their pins, and all clock gates
are enabled. Chain lengths are those of the scan insertion run.

Timing budgets
--------------

Both modes are analysed at the slow (1.08 V, 125 C) and fast corners, with 250 ps of
setup uncertainty, 50 ps of hold uncertainty and 5% OCV. Budgets count from the mean
clock arrival at the registers. Inputs are driven by ``sg13g2_buf_4`` and outputs load
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Port budgets
   * - func
     - ``clk`` 8.316 ns, ``cfg_clk`` 50 ns, asynchronous. ``scan_en`` and
       ``test_mode`` at 0.
     - ``cl_*`` input 3.3 ns and ``vx_*`` input 4.5 ns on ``clk``. ``res_*`` output
       3.7 ns on ``clk``. ``reg_*`` input and output 20 ns on ``cfg_clk``. Scan
       ports 2.0 ns on their chain's clock.
   * - shift
     - ``clk`` and ``cfg_clk`` 40 ns. ``scan_en``, ``test_mode``, ``rst_n`` and
       ``cfg_rst_n`` at 1.
     - ``scan_in`` input and ``scan_out`` output 2.0 ns on their chain's clock. The
       stream and register ports are idle.

The cluster inputs leave 8.316 - 3.3 - 0.25 = 4.77 ns to reach ``in_stage``, and the
vertex inputs 3.57 ns. The results leave 4.37 ns from ``out_stage`` to the pin.

All tile ports are registered at the tile edge, so a path between the top and a tile
runs from a flop on one side to a flop on the other. We give the top, which has the
long spine wires, 6.0 ns of the period. A tile data input has an input delay of 6.0 ns
and a tile output an output delay of 6.0 ns, which leaves the tile 8.316 - 6.0 - 0.25
= 2.07 ns for its port buffer, wire and flop. The tile's ``rst_n`` fans out through
the tile's own buffer tree, so it leaves the top 4.5 ns and the tile 3.57 ns for that
tree and the recovery check. The top is timed against the tiles' timing views, and the
broadcast and gather paths must also meet setup and hold in the flat run with the
tiles expanded.

The raw resets reach only the clear pins of their synchronizers. They are bounded by
one ``clk`` period (8.316 ns) and have no hold check, because they are asserted
asynchronously. In shift mode they are held released, because in ``test_mode`` they
would reach the clear pins directly.

The crossings between ``clk`` and ``cfg_clk`` are the bridge's synchronizers and its
held data. The held request fields and the held read data are stable for at least two
cycles of the receiving clock before they are sampled, so those paths get a maximum
delay of one ``clk`` period (8.316 ns) instead of a false path. The two clocks are
otherwise asynchronous.

Verification
------------

The bit-exact reference model in ``model/`` is written in Python from the interface
document. It reads ``N_LANES`` from ``tof_pkg`` and stops if it cannot, so the model
and the RTL always have the same lanes. It writes the stimulus, configuration, table
entries and expected results of the stream-driven testbench runs into
``tests/cases/``, and its generator reproduces them exactly. The self-checking
testbench in ``tb/`` is written from the interface document by someone other than the
RTL's author. It loads the configuration and the tables through the register port,
sets CTRL to 3, drives the streams, compares the results and checks the latency of
each crossing.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``test=workload``
     - sustained traffic, at least 1000 crossings of nine clusters and twelve
       vertices, framing offset 0. It reports the latency of every crossing, the
       latency spread and the cycles per decision, and gives the activity for power.
   * - ``test=offset1``, ``test=offset2``
     - vertex framing one and two cycles after the cluster framing, latency on every
       crossing. ``offset1`` runs at D = 5 and ``offset2`` at D = 160.
   * - ``test=sparse``
     - crossings with 0 to 3 vertices and with no clusters, each after a full crossing
   * - ``test=weights``
     - weights from 128 to 255, large negative dt, shift 0 and saturation
   * - ``test=extremes``
     - extreme field values, shift 31, ties in energy and chi2, fewer clusters than
       lanes
   * - ``test=reframe``
     - framing moved in mid-traffic on each stream, a single missing and a single
       extra ``first``
   * - ``test=ecc``
     - raw table writes with one and two flipped bits, scrub write-back, the error
       counters, and a table command after a core reset without restaging
   * - ``test=settings``
     - each setting and D changed in mid-traffic, D at, below and above its range
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` in each phase of the handshake, and an access in the first cycle
       after it ends
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it ends, and
       requests during the core reset

The first six runs use vectors from the model. The other five are directed runs of
the testbench.

Sign-off runs the testbench on the RTL and on the netlists, measures coverage and
mutants, checks equivalence and clock-domain crossings, and does the timing, layout
and power checks. The gate-level runs start from unknown SRAM contents, so each run
loads every table cell that its clusters use, in both lanes. In CI the equivalence
checker also proves the last netlist of the flow equal to the RTL. Our own scripts
cover the rest:

* a scan shift simulation that passes a pattern through each chain,
* a short four-state simulation in which no control output (``res_valid`` and
  ``reg_ack``) is unknown after reset,
* a flat timing run of the whole macro with the tiles expanded, at both corners,
* the IR-drop current-density check of the power grid,
* a floorplan check that holds the placed design and the flow's settings to the
  targets for utilization, keep-outs, pin sides, macro orientation, scan chains and
  routing layers,
* the targets that sign-off does not measure, among them the latency (at most 23
  cycles), its spread (0) and the cycles per decision (at most 3), taken from the
  sustained run.

Each run's figures are recorded in ``runs/``.
