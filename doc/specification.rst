Amboseli-TOF specification
==========================

Amboseli-TOF is a hard macro in IHP SG13G2 for the Level-1 trigger ASIC of the
detector's precision timing layer. Each ASIC serves one sector, and 36 of them cover
the layer. The macro matches the sector's photon clusters to the vertices found by the
track trigger and flags photons that arrive later than a flight from the primary vertex
allows. For each bunch crossing it keeps the three most energetic clusters, holds them
until that crossing's vertices arrive, tests each photon against each of up to twelve
vertices by time of flight, and sends one 120-bit result east. The core clock runs at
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

In the top level (``tof3_top``) the input stage registers both streams. A merge network
keeps the three most energetic clusters of a crossing, one per photon lane, and each
lane writes its cluster into its own 256-word bank. When a crossing's vertices start to
arrive, each lane reads the paired crossing back from its bank, looks the cluster's
cell up in its own 512-word geometry table, and presents the photon to the broadcast.
The broadcast sends the three photons to four evaluator tiles (``tof3_tile``). Tile t
owns vertex word t of each cycle, so it sees vertices t, t+4 and t+8 of a crossing, one
per cycle, and runs one evaluator per lane, twelve evaluators in all. That gives four
hypotheses per lane per cycle and one full decision per crossing. Each tile keeps the
best vertex of each lane over its three cycles, and a central reduction picks the best
of the four tiles, applies the delayed test and sends the result to the east pins.

The number of photon lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane count ``N_LANES`` is a literal in the package ``tof_pkg`` and is 3, which is
the planned configuration. The requirements accept 2 to 4 lanes, and at three the
block has six SRAMs, three evaluators in each tile and the 120-bit result that the
requirements name. The reference model reads the same literal, so the model and the RTL
cannot disagree on the count.

Releases 1.0 to 1.2 (``tof_tile`` and ``tof_top``) had two lanes. For them the count was
set at the first synthesis to the value that brings the four tiles and the top nearest
the 76,000 cells planned for the block, and the first-synthesis run counted these
cells.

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

Two lanes came nearest, so those releases held four SRAMs, ran two evaluators in each
tile and sent an 84-bit result. Release 2.0 returns to the planned three lanes and
accepts the larger block. It holds six SRAMs (a 256x64 bank and a 512x64 table in each
lane), and its result word is 36 x 3 + 12 = 120 bits. Synthesis gave 22,895 cells a
tile (2,839 flops) and 13,930 cells at the top (4,722 flops) at release 2.0, as counted
in the "Three-lane floorplan" record. Release 2.1 keeps the function and recovers area.
Its evaluator carries ``dzp`` instead of its square beside the root, so a tile has
22,615 cells (2,566 flops), and the top 13,925. Release 2.2 adds the self-test, so the
top has 15,056 cells (4,864 flops).

One crossing, worked through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take cluster crossing 41 with D = 8, WEIGHTS = 0x00040210 (``w_t`` 16, ``w_z`` 2,
``shift`` 4), THR_CHI2 = 500 and THR_DT = 20.

1. In the crossing's first cycle the cluster words carry energies 300 and 1200 (cell
   37, time 540, pointing z 30), and in its second cycle 650 and another 1200. The
   merge puts the first 1200 in lane 0, because an energy tie goes to the earlier
   cycle, the second 1200 in lane 1 and the 650 in lane 2. The 300 is dropped.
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

.. list-table:: Top level (``tof3_top``)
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
     - keeps the three most energetic clusters of a crossing, over two stages if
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
     - registers the result at the east pins, with the delayed veto of release 1.1
   * - ``reg_bridge``
     - the register port on ``cfg_clk`` and its handshake into the core domain
   * - ``reg_file``
     - the triplicated registers, status, error counters and table commands
   * - ``reset_sync``
     - one reset synchronizer for each clock, each made of three two-flop
       synchronizers and a majority vote

.. list-table:: Tile (``tof3_tile``, instances ``u_tile0`` to ``u_tile3``)
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``tile_in``
     - the tile's input registers
   * - ``evaluator``
     - three, one per lane, stages E1 to E11 with the running best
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
     - shift enable, and the clock gates' test enable (from release 2.2; up to release
       2.1 ``scan_en`` or ``test_mode``). ``test_mode`` drives nothing in the tile from
       release 2.2 and stays for the frozen pins.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - the tile's scan chain, inserted after synthesis
   * - ``bc_valid``
     - in
     - 3
     - photon valid
   * - ``bc_tcl``
     - in
     - 15 x 3
     - cluster time minus the cell's time offset, signed
   * - ``bc_r2``
     - in
     - 24 x 3
     - radius squared
   * - ``bc_zcell``
     - in
     - 14 x 3
     - cell z
   * - ``bc_zpnt``
     - in
     - 14 x 3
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
     - 3
     - the lane had a valid hypothesis in this tile
   * - ``pr_chi2``
     - out
     - 16 x 3
     - best chi2, 0xFFFF without a hit
   * - ``pr_slot``
     - out
     - 2 x 3
     - slot of the best, ties to the lower slot, 3 without a hit
   * - ``pr_resid``
     - out
     - 14 x 3
     - slot-0 residual, saturated, -8192 if the slot-0 hypothesis is invalid

The tile captures the broadcast photons in the cycle in which ``vx_first`` is
presented, so the ``bc_`` inputs need to be valid in that cycle only. A photon takes
68 bits a lane on the broadcast (204 bits), and a tile returns 33 bits a lane of
partial results (99 bits) besides ``pr_valid``. With the 30 vertex bits, the 21 weight
bits, ``pr_valid``, the clock, the reset and the four scan and test ports, the tile has
361 signal pins. If the tile samples ``vx_first`` at edge k,
the ``pr_`` flops load at edge k+14 and the top's gather register samples them at
edge k+15, which is the top's edge 17. After reset the ``pr_`` outputs read valid 0,
hit 0, chi2 0xFFFF, slot 3 and residual 0x2000. A vertex crossing cut short by a
re-alignment still gives one ``pr_valid`` at its own edge k+14, with meaningless
contents, and the top sends that result as not written. The reduction ranks a tile's
best by chi2 and then by the index 4*slot + tile, and takes the residual from tile 0.

Memories and their schedule
---------------------------

Each lane has one bank (``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``sram_256x64``) and
one table (``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``sram_512x64``), six SRAMs in
all. The SRAM samples its inputs at the rising clock edge, and its output changes after
it. The slow-corner Liberty gives a clock-to-output of about 5.2 ns for the bank and
6.4 to 6.6 ns for the table at the loads and slews expected here, out of 8.07 ns that the
period leaves after the setup uncertainty. We therefore capture each SRAM output in
a flop placed beside the pin, with no logic before it, and drive each SRAM input
straight from a flop, except the table's address, which a multiplexer selects from two
flops (below). Those SRAM-facing flops have no reset. They load every cycle
from logic that is reset, so an asynchronous core reset changes an SRAM input only at
a clock edge and never in the middle of an access.

The reset's clear reaches the flops that form an access at slightly different times, so
the access formed at the edge where it arrives can see some flags cleared and others
not. A table write therefore takes its operation, address and word only from flops
without reset. The register file stages a table command's operation, address and word
when the command starts and holds them until the next one. The lane keeps the address
of the scrub read in flight, and the corrected word comes from the capture register. A
flop without reset in the crossing control marks the cycles of the register port's
slot (``port_phase``), and the lane takes the staged command in those cycles and the
scrub's word outside them. The write's address and word load into a register of their
own whenever a write can be formed, and the table's address pin takes that register
whenever the write enable is set. The flags that the reset clears (the pending request,
the slots, the lookup and scrub pipelines) can then only drop the access whole, and a
read can never become a write. This rests on the clear reaching all of these flops
within one ``clk`` period of each other, so that at the next edge every flag reads
cleared. No sign-off check names that bound, and ``make lane-reset-spread`` times it on
the signed-off top against the period less 1 ns. The bank's
inputs can still tear at that edge, but the reset marks every buffered crossing as not
written, so a bank word written there is never read. A self-test write formed at that
edge can also tear, and the tables are undefined after a test that a reset cuts short
until software loads them again.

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
       tree
   * - E3 to E7
     - square root, restoring digit by digit, 5, 3, 2, 2 and 2 root bits
   * - E8
     - the last root bit and ``dt``
   * - E9
     - ``dt*dt`` and ``dzp*dzp``. Copies ``w_t``, ``w_z`` and ``shift`` as slot 0 of a
       crossing enters.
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
bits a stage. In the two-lane tile placement run every stage met the period at the slow
corner, the tightest being the E10 weighted tree with +0.38 ns. The three-lane tile
runs the same evaluator three times, and its routed layout read +0.223 ns of setup
slack in the flow (the "Three-lane floorplan" record). No stage was split, and the
three spare cycles of the latency budget are still unused.

``dzp`` waits beside the root from E2 to E8 as its 15-bit difference and is squared in
E9, next to ``dt*dt``. Carrying the 28-bit square instead, as release 2.0 did, cost
273 flops a tile, the largest register group of the tile's synthesis (the "Area plan
of release 2.1" record).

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

The floorplan follows the data flow, which runs west to east. The outline and the
places below are those of the three-lane floorplan runs (the "Three-lane floorplan"
record). Both levels' floorplans derive the outline from the figures in
``flow/outline.tcl``.

::

             north: reg_*, cfg_clk, cfg_rst_n (above the channel)
    +--+-----------------------+---------+-----------+--+-----------+--+
    |  | bank 2 (R0)           |         |           |  |           |  |
    |  | lane 2 strip          |         |           |  |           |  |
    |  | table 2 (MX)          |         |  u_tile0  |  |  u_tile1  |  |
    |  | bank 1 (R0)           | channel |   (R0)    |  |   (R0)    |  |
    |  | lane 1 strip          |         |           |  |           |  |
    |  | table 1 (MX)          |         |           |  |           |  |
    |  | input section:        |---------+-----------+--+-----------+--|
  W |  | in_stage, merge,      |  spine: bcast, reduce, out_stage      | E
    |  | reg_file, reg_bridge  |---------+-----------+--+-----------+--|
    |  | bank 0 (R0)           |         |           |  |           |  |
    |  | lane 0 strip          |         |  u_tile2  |  |  u_tile3  |  |
    |  | table 0 (MX)          |         |   (MX)    |  |   (MX)    |  |
    |  | (no cells)            |         |           |  |           |  |
    +--+-----------------------+---------+-----------+--+-----------+--+
             south: clk, rst_n, scan_en, test_mode, scan_in, scan_out

The west column holds the six SRAMs, lanes 2 and 1 above the spine and lane 0 below
it. Each SRAM has all its pins on one 784.48 um edge, the bottom edge in R0. In each
lane the bank (R0, pins down) stands above its table (MX, pins up), and the lane strip
between them holds the lane's capture flops, codes and schedule. Lane 1's table sits
right above the input section and lane 0's bank right below it. The two upper lanes
fill the column beside the north tiles to within 6 um of the core's top edge, and the
423.36 um of column below lane 0 hold no cells. One trial put lane 0 on the core's
bottom edge instead, so that the input section would take the spare height. The placer
then spread the input logic south, the strips' wires went farther and the overflow
doubled, so lane 0 stays against the input section.

Metal1 to Metal4 are closed over every SRAM and tile except 1 um along its pin edge,
and Metal5 runs east to west, so every wire of a strip leaves through its east end into
the channel east of the column. The gap west of the column lets the wires of the
strips' west halves go round the tables.

The input section between lanes 1 and 0 holds the input stage, the merge, the register
file and the bridge, beside the west pins. The plan put the register file and bridge
below lane 0, but in the two-lane top placement run they sent about 290 more wires
through lane 0's band from there, so they moved into the input section, and the
column above and below the lanes is a placement blockage. The input section reaches
60 um below the spine and at least 30 um above it, and no cell is placed in a 70 by
70 um square at each of its east corners. The top floorplan stops where the upper lanes
would leave less than 30 um above the spine, or lane 0 would leave the core. The strips' wires to the input stage, merge and register file
must turn round the banks' east ends. With a section only as high as the spine, they
turned on top of the section's own traffic east and overflowed the global route there.

The four tiles form a 2 by 2 quad east of the channel. The spine runs west to east at
mid-height between the tile rows. It holds the broadcast and the reduction, and the
output stage at its east end. The north tiles are placed R0 and the south tiles MX, so
the signal pins of all four tiles face the spine, and the broadcast and the gather
never run between SRAM strips. The spine carries the vertices (29 bits for each tile
and ``vx_first``), the broadcast (204 bits), the gather (99 bits from each tile and
``pr_valid`` of tile 0) and the result (121 bits). Above and below the spine, the
channel, the gap between the tiles and the strip east of the quad are soft placement
blockages, and so is the west gap beside the lanes, so only repair buffers land there.
The rows stop 4 um short of every macro on each side, which keeps the strips' capture
flops close to the SRAM pins. A row only 2 um above or below an SRAM, when flipped,
brings its n-well within 1.8 um of the SRAM's own well, which the kit's rule NW.b1
forbids.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 20 20 60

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
     - 92 um
     - Every wire of a strip leaves through its east end. In the two-lane layout that
       end overflowed at 72 um once the clock tree was in, and releases 1.0 to 1.2
       used 86 um. At three lanes the east end of lane 1's strip was the last place
       that overflowed, and 92 um brought the global route from 20 to 7 tracks of
       overflow. On the row grid the table then lies 92.16 um below its bank.
   * - Lane
     - 402.28 um high
     - 118.78 + 92.16 + 191.34 um
   * - Input section
     - 343.50 um high
     - the spine, 60 um below it and 37.80 um above it, where lane 1's table lands on
       the row grid. The lower 60 um (30 um up to release 2.0) leave the input
       logic's south corners more room and take 30 um from the empty column.
   * - West gap
     - 80 um
     - Lane 1's strip sends the wires of its west half round its table here. At 40 um,
       the two-lane width, the gap beside lane 1's table and the input section's
       corners stayed hot, and 80 um brought the overflow from 730 to 20 tracks.
   * - Vertical channel
     - 210.72 um
     - the width that the rest leaves, at least 210 um. With two lanes above the spine
       the channel carries the wires of both upper strips. At 150 um it ran full
       beside lane 1 with 1,042 tracks of overflow. Release 2.0 had 235.20 um, and
       210 um routed with 60 tracks of overflow (the "Area trials of release 2.1"
       record). About 370 strip signals (54 bits from the merge and 68 photon bits to
       the broadcast in each lane, and a few controls) and the 77 register-port wires
       run on the vertical Metal2 and Metal4, which offer 878 tracks at a 0.48 um pitch.
   * - Tile
     - 724.32 x 854.28 um
     - 58% starting utilization, derived below. It must be at least 854 um high, so
       that the two upper lanes and the input section's 30 um fit beside it.
   * - Channel between tiles
     - 20.16 um
     - 20 um on the site grid, a plain channel within the specification's 40 um
   * - East strip
     - 10.08 um
     - 10 um on the site grid, east of the quad
   * - Spine
     - 245.70 um high
     - the core height less two tile rows, at least 245 um. Counted across the spine
       at the quad's west edge and at the gap between the tiles
       (``flow/top/congestion.py --cut``), the global routes use 84% and 69% of the
       horizontal tracks left after the router's adjustments. Release 2.0's 302.40 um
       spine used 72% and 57%, and a 240 um spine tripled the overflow at the east
       end of lane 1's strip.
       The cut east of the reduction carries the broadcast to the east tiles (204),
       their vertices, ``vx_first``, weights and reset (81), their partial results
       (198) and the result (121), about 604 signals or 42% of the 1,440 horizontal
       Metal3 and Metal5 tracks, before logic and power.
   * - Margin
     - 22.68 um
     - six rows, for the power ring (16.5 um outside the core) and pin access on each
       side. The core's west edge lies on a whole site at 23.04 um, and the east
       margin is 22.39 um, because the core width is rounded down to whole sites. A
       margin that is not whole rows moves the core up to the next row.
   * - Die
     - 2599.51 x 1999.62 um
     - 1.300:1, 5.198 mm2, derived below

The tile and the top are sized together. The top is 1.3 times as wide as it is high.
Its height is two margins, two tiles and the spine, and its width is two margins, the
west gap, the column, the channel, two tiles with their gap and the east strip. When
both sides bind at once, the figures of ``flow/outline.tcl`` give, for a tile W wide
and H high,

::

   2 x 22.68 + 80 + 784.48 + 210 + 2 W + 20 + 10 = 1.3 x (2 x 22.68 + 2 H + 245)
                                               W = 1.3 H - 386.19 um

The tile's floorplan sizes its core at 58% of the synthesized cell area with every
flop counted as a scan flop. The 353,222 um2 of cells ask for 609,003 um2 of core, and
the floorplan finds by bisection the core height at which the width from the formula,
less the 2.4 um side margins, gives that area. That rounds up to 224 rows of 3.78 um
(846.72 um), and the width is then 1499 sites of 0.48 um (719.52 um). With 3.78 um at
the top and bottom and 2.4 um at each side, the tile is 724.32 x 854.28 um.

The top's floorplan reads the tile's real size. Two tile rows of 854.28 um and a spine
of at least 245 um need 1953.56 um, which rounds up to 517 rows (1954.26 um, so the
spine is 245.70 um), and the two margins make the die 1999.62 um high. The die is 1.3
times as wide, 2599.51 um, and covers 5.198 mm2. From west to east it holds the
23.04 um margin, the 80 um gap, the 784.48 um column, the 210.72 um channel, two tiles
of 724.32 um with 20.16 um between them, the 10.24 um strip and the 22.39 um margin.
The channel takes what the core width leaves once it is rounded down to sites.
``scripts/outline_plan.tcl`` gives these outlines from the tile's cell area, and stacks
the column as the top floorplan does.

The top's area by region is below (``scripts/area_regions.py`` on each routed top).
The empty share is almost all the column below lane 0. It is smaller than in release
1.2, because the two upper lanes fill the column above the input section, and in
release 2.1 the input section reaches 30 um further south. ``make signoff-cells`` holds
it below release 2.0's 5.98%.

.. list-table:: Area by region
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Release 2.1 (mm2)
     - Release 2.0 (mm2)
     - Release 1.2 (mm2)
   * - SRAMs
     - 0.730
     - 0.730
     - 0.487
   * - tiles
     - 2.475
     - 2.595
     - 1.742
   * - lane strips and input section
     - 0.497
     - 0.518
     - 0.393
   * - spine
     - 0.415
     - 0.537
     - 0.357
   * - channels
     - 0.569
     - 0.617
     - 0.373
   * - empty column above and below the lanes
     - 0.306 (5.9%)
     - 0.336 (6.0%)
     - 0.457 (11.3%)
   * - margins
     - 0.207
     - 0.286
     - 0.243
   * - die
     - 5.198
     - 5.619
     - 4.051
   * - top logic, cell area
     - 0.493
     - 0.484
     - 0.369

The spine is not a plain channel, because it holds the broadcast and reduction logic.
A plain channel is a gap between two tiles whose facing edges are not both pin edges,
so the only plain channels are the gaps between the west and east tiles of each row.

Pins
~~~~

Cluster and vertex inputs (329 pins) are on the west edge within the height of the
input section, next to ``in_stage``. Results (121 pins) are on the east edge within the
spine. The register port, ``cfg_clk`` and ``cfg_rst_n`` (77 pins) are on the north edge
above the channel. ``clk`` is on the south edge at the middle of the quad
(x = 1832.64 um, on Metal4), and ``rst_n``, ``scan_en``, ``test_mode`` and the scan
ports lie within 150 um of it. Horizontal pins are on Metal3 and Metal5 and vertical
pins on Metal2 and Metal4. A tile has all its 361 signal pins on its bottom edge in
R0, on Metal2 and Metal4. Tile signals route on Metal2 to Metal4 and the top's on
Metal2 to Metal5, on tracks of 0.48 um in x and 0.42 um in y from Metal1 to Metal5.

The three-lane floorplan runs placed both levels' pins by these rules
(``PINS_BY_RULE=1``), and release 2.0's assignments were written from those layouts by
``scripts/pin_assignment.py``. Release 2.1 keeps every pin's name, edge, layer and
order. ``scripts/pin_retarget.py`` moved release 2.0's assignments into the region that
the rule gives each edge on the new outline: where an edge's pins fit, they keep their
spacing and the free room on either side shrinks in proportion, and where they do not
(the west pins and the tile's), the region is scaled. The assignments
(``flow/top/tof3_top.pins`` and ``flow/tof3_tile.pins``) place every pin, so a rebuild
keeps each pin where it is. Releases 1.0 to 1.2 kept release 1.0's pins in the same way.

RTL freeze
----------

The RTL of the two-lane releases was frozen at commit e7a3b49. At the freeze the
testbench runs covered 100% of the lines and 97.7% of the branches of the macro's RTL,
by the coverage check of the sign-off command. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test. Two changes came in the two-lane
releases. The delayed veto of release 1.1 came with bench checks that failed on the
frozen RTL. The clock gates of release 1.2 on seldom-loaded registers of the top came
from the power breakdown of release 1.1 (the "Release 1.2 recovery plan" record). Each
gated register loads exactly when it loaded before, and the netlists with and without
the gates were proved equal register by register with ``scan_en`` and ``test_mode``
at 0.

Release 2.0 changes the RTL in two ways only. ``N_LANES`` is 3, and the two levels are
renamed ``tof3_tile`` and ``tof3_top``. Every unit takes the lane count from
``tof_pkg``. At three lanes the testbench runs cover 100% of the lines of both levels,
98.4% of the top's branches and 92.3% of the tile's (the "Three-lane testbench"
record).

Release 2.1 changes one thing in the RTL, for a reason from the tile's cell area by
register group (the "Area plan of release 2.1" record): the evaluator carries ``dzp``
from E2 to E8 and squares it in E9. The function, latency and throughput are as
before, and the locked testbench and the tile's unit bench pass on it.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 10 30 30 30

   * - Level
     - Release 2.1
     - Release 2.0
     - Releases 1.0 to 1.2
   * - top
     - 2599.51 x 1999.62 um, 5.198 mm2, 1.300:1, core 22.68 um inside the die
       (23.04 um on the west side, 22.39 um on the east)
     - 2702.70 x 2079.00 um, 5.619 mm2, 1.300:1, core 30.24 um inside the die
       (30.54 um on the east side)
     - 2294.84 x 1765.26 um, 4.051 mm2, 1.300:1
   * - tile
     - 724.32 x 854.28 um, 58% starting utilization
     - 756.00 x 858.06 um, 58% starting utilization
     - 600.00 x 725.76 um, 58% starting utilization

Each level's sign-off configuration holds its die area to the frozen outline of its
release as a goal.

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

Inside a tile the ``clk`` tree starts at the tile's clock pin. Its leaves drive at most
8 sinks and the skew is held to 150 ps.

The top's ``clk`` tree starts at the south pin and feeds the four tile clock pins, the
top's flops and the SRAMs, with leaves of at most 8 sinks. It balances the tiles'
internal flops against the top's flops, so the tile clock pins are reached earlier by
the latency of the tile's timing view. The SRAM inputs need about 1.05 ns of hold at
the slow corner and 0.41 ns at the fast corner. The tree builder would balance the SRAM
clock pins against their strip's flops, so they are taken off the tree while it is
built and hung on a branch of their own for each lane, at least 1.0 ns and at most
1.3 ns ahead of the strip's flops at the slow corner (0.7 ns in releases 1.0 to 1.2,
which at three lanes left about 430 hold buffers on the SRAM inputs). That also gives
the SRAM read path the same time. A branch near the root moves the strips too, so each
choice of tap and buffer is timed against the strips' arrival of the moment, and the
lanes are tuned twice. The input stage lies farthest from the clock pin, and leaves of
its registers that the tree clocks more than 0.05 ns after the mean arrival take their
input one level up, since the input budgets count from that mean. Hold repair covers the rest, with a margin of 0.1 ns above the
usual one at the SRAM pins, because their hold time is over a nanosecond and moves with
their branch.
``cfg_clk`` enters at the north edge and has a small tree of its own over its 88
flops. ``scan_en`` holds still in both modes, so only its loads and slews count,
and it is built as a buffer tree by location with a branch for each lane strip. The
voted core reset, about 1,700 pins, is built the same way, since its release must reach
every flop within one ``clk`` period and the repair's chains of slew buffers took up to
6.3 ns.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) switch the evaluators' datapath
registers when they carry no hypothesis, the photon registers between crossings and
the merge's data registers. Their test enable is ``scan_en`` (up to release 2.1,
``scan_en`` or ``test_mode``). Valid
bits, slot tags, running bests, the slot-0 residual, framing counters and the
triplicated registers are never gated, because each of them must load a new value in
every crossing even when no data arrive. The input registers of ``in_stage`` and the
result register ``res_data`` are not gated either, because they drive or take the pins and
a gate would put their clock later than that of the registers that the port budgets count
from.

Release 2.3 gates six more groups of the top that used to load in every cycle, each by
the condition under which its value is read (the last rows of the table below), so the
macro's outputs are the same cycle for cycle as release 2.2's. The tile is release 2.2's.

Since release 1.2 the top also gates its enabled registers that load seldom, each
group behind one gate whose enable is its load condition. The gates of registers with a
reset are also open while the core reset is held, so that the reset acts at clock edges
as in ungated registers. Release 2.2 opens the din gates for self-test writes and the
flag gates while a test runs. The widths below are those of three lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Gate
     - Enable
   * - ``reduce`` gather registers (300 flops)
     - ``u_gather_gate``
     - ``pr_valid[0]``
   * - ``reduce`` side word (15)
     - ``u_side_gate``
     - last stage of the side pipe valid
   * - ``lane_mem`` ``bank_din`` (64 a lane)
     - ``u_bank_gate``
     - ``bank_write``, or a self-test write of the bank
   * - ``lane_mem`` ``table_din`` and ``table_write_addr`` (73 a lane)
     - ``u_table_gate``
     - in the register port's phase a pending command, outside it a single-bit error in
       ``table_q``, or a self-test write of the table
   * - ``reg_file`` ``tbl_op``, ``tbl_addr`` and ``tbl_wdata`` (75)
     - ``u_stage_gate``
     - a table command's start
   * - ``xing_ctrl`` ``written`` (256, eight a gate)
     - ``g_flag_group[g].u_flag_gate``
     - a flag update in group g, the core reset held, or a self-test running
   * - ``reg_file`` ``core_rdata`` (32)
     - ``u_rdata_gate``
     - ``core_req``, or the core reset held
   * - ``reg_file`` table read-back (64)
     - ``u_readback_gate``
     - a table read done, or the core reset held
   * - ``lane_mem`` ``bank_q`` and ``table_q`` (64 each a lane)
     - ``u_bank_q_gate``, ``u_table_q_gate``
     - a read of the SRAM at the edge before, since its output changes only then
   * - ``reduce`` side pipe stage i (15 each, 9 stages)
     - ``g_side[i].u_gate``
     - ``side_valid`` for stage 0, ``side_valid_pipe[i-1]`` after it
   * - ``reduce`` best of four (136)
     - ``u_best_gate``
     - ``gather_valid``
   * - ``reduce`` result word (120)
     - ``u_result_gate``
     - ``best_valid``
   * - ``xing_ctrl`` read tags stage s (16 each, 8 stages)
     - ``g_read_stage[s].u_gate``
     - ``bank_read`` for stage 1, ``read_valid[s-1]`` after it, or the core reset held
   * - ``xing_ctrl`` side entry fields stage s (19 each, 6 stages)
     - ``g_side_stage[s].u_gate``
     - ``tile_vx_first`` for stage 1, ``side_entry_valid[s-1]`` after it, or the core
       reset held

Power
-----

A tile has Metal1 rails (0.44 um) tied through vertical Metal4 straps (1.6 um at a
50.4 um pitch, offset 12.0 um) to horizontal Metal5 straps (2.2 um at a 75.6 um pitch,
offset 18.9 um) that run the full width of the tile. The Metal5 straps are the tile's
``VDD`` and ``VSS`` pins.

The top has a ring of TopMetal1 and TopMetal2, 5 um wide with 2 um spacing, and a mesh
of vertical TopMetal1 and horizontal TopMetal2 straps, 2.2 um wide at a 75.6 um pitch
on both layers. Horizontal Metal5 straps, 2 um at a 20 um pitch, cross the SRAMs'
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and meet the TopMetal1 straps.
The tiles are joined where the TopMetal1 straps cross their Metal5 straps, and the
top's own cells drop from their Metal1 rails to the TopMetal1 straps through stacked
vias.

The static drop limit of 3% per rail is shared between the levels, because their drops
add. A tile may drop 1% (12 mV at 1.2 V) from its pins, and the top 2% (24 mV) from its
ring to the tile pins and its own cells. The top is judged with its feed points on the
ring. The currents come from the activity of the sustained testbench run.

Our electromigration check holds the average current of every supply segment and via,
taken from the static IR analysis at the workload power, to the DC limits of the
technology LEF (``DCCURRENTDENSITY AVERAGE``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layer
     - Limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um of width
   * - TopMetal1, TopMetal2
     - 15 and 16 mA per um of width
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA per cut

A segment fails when its current exceeds the limit times its width. A via array fails
when its current exceeds the limit per cut times its cut count, with the current shared
evenly by the cuts. A segment that lies in no single supply shape is taken at the
layer's minimum width. The tile's own IR analysis feeds its Metal5 straps over their
whole length as pins, so they carry no current there, and they are judged in the top's
analysis.

Scan
----

All flops are scan flops, the SRAM-facing flops included, and scan is inserted after
synthesis and stitched by location. A tile has one chain of all its 2,566 flops from
``scan_in`` to ``scan_out``, which runs up and down an even number of columns about
40 um wide. The top has 4,864 flops of its own in release 2.2 (4,722 in release 2.1),
the self-test's among them. Chain t (0 to 3) of the top runs from ``scan_in[t]``
through a quarter of the top's 4,776 ``clk`` flops, 1,194 picked by location, and then
through tile t's chain to ``scan_out[t]``, so each of these chains holds 3,760 flops
(3,724 or 3,725 in release 2.1). Chain 4 holds the 88 ``cfg_clk`` flops. No chain mixes clocks, and no chain ends on the first stage
of a synchronizer. The three copies of CTRL[2] are ordinary flops on the chains, as they
have been since release 1.2. The spare flops are in no chain. In ``test_mode`` both
reset synchronizers are bypassed, so the reset trees follow their pins. During shift
``scan_en`` opens every clock gate. Up to release 2.1 ``test_mode`` also opened every
gate, so capture could not see their enables; from release 2.2 it does not (section
Production test).

Spare cells
-----------

A change after release should need new metal only, so both levels carry spare gates
and scan flops, placed and routed to tie cells before the clock tree. We size them at
about 1.5% of each level's synthesized cells and take the mix from what synthesis made
of the logic. The tile is mostly adder logic, and only 11% of its cells are flops
(2,566 of 22,615), so a tile group is mostly gates. A third of the top's cells are flops
(4,722 of 13,930), with many inverters and AND-OR selects, so a top group has two
flops.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cell
     - Tile group
     - Top group
   * - ``sg13g2_inv_2``
     - 2
     - 2
   * - ``sg13g2_nand2_1``
     - 2
     - 2
   * - ``sg13g2_nor2_1``
     - 2
     - 1
   * - ``sg13g2_a21oi_1`` (AOI21)
     - 1
     - 1
   * - ``sg13g2_o21ai_1`` (OAI21)
     - 1
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - 1
   * - ``sg13g2_mux2_1``
     - 1
     - 1
   * - ``sg13g2_buf_2``
     - 1
     - 1
   * - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 1
     - 2
   * - Groups
     - 25, on a 5 x 5 grid over the core
     - 21: three in each lane strip, four in the input section, six in the spine,
       two in the channel
   * - Spare cells
     - 300 (1.3% of 22,895)
     - 252 (1.8% of 13,930)

Each group is placed as one row from its grid point and legalized among the placed
logic. Every gate and flop input is tied low through a ``sg13g2_tielo`` of its own
group, at most eight inputs to a tie cell because of the kit's fanout limit of 8, and
every output is left open. The flops' clock pins are on the core clock ``clk``, so the
tree reaches them and a change that uses one needs no new clock branch. Their reset
and scan pins are tied low, so they hold 0. They are in no scan chain. The gates and
the tie cells are marked so that repair and resizing leave them alone. The flops are
not, because the tree builder stops on a flop that it may not touch.

Spare cells are named ``spare_<kind>_<index>`` and their tie cells
``spare_tielo_<index>`` on nets ``spare_tie_<index>``, so that an ECO script finds
them by name, kind and place. The floorplan check counts them by kind and holds their
ties, open outputs and keep-outs, and the distance from every logic cell to the
nearest spare of each kind (at most 200 um in the tile and 1,000 um at the top, port
buffers aside). At the top the farthest cells are the repeaters and port buffers in the
plain channel between the south tiles and at the register port's corner, up to about
960 um from the nearest group.

The delayed veto
----------------

Release 1.1 added one control bit, CTRL[2], the delayed veto on framing disagreement.
The global-trigger formatter asked for it because a result with status bit 0 set may
pair photons and vertices of different crossings, and a delayed flag there is more
often a pairing artefact than a delayed photon. With the bit set, every lane's delayed
bit of such a result reads 0, and every other field, the status bits, STATUS and the
error counters stay as they were. With the bit at its reset value 0 the macro behaves
exactly as release 1.0.

Release 1.1 built the bit as a metal-only change on spare cells of release 1.0's
routed top (the "Release 1.1 change" record). Since release 1.2 it is synthesized with
the rest of the top, so its copies are ordinary scan flops on the chains.

Logic
~~~~~

``reg_file`` keeps the bit in three copies, like the registers of the map, each
loading the voted value every cycle. A write to CTRL loads ``reg_wdata[2]`` of the
bridge's held copy, and a read of CTRL returns the voted value in bit 2. The copies
are reset to 0 by the core reset. ``out_stage`` clears each lane's delayed bit (bits
34, 70 and 106) on its way into the output register when the voted bit is 1 and bit 116
of the same result, status bit 0, is 1.

A write that the core performs in cycle C loads the copies at the end of cycle C.
A result whose ``res_valid`` is high at the east pins in cycle R was taken into the
output register at the end of cycle R-1 with the voted value of that cycle, so the
new value applies from the result at the pins in cycle C+2 on. All lanes of a result
always see the same value. The register port acknowledges a write at least 12 cycles
after the core performed it, so every result that leaves after ``reg_ack`` rose uses
the new value, and a result that left before ``reg_req`` rose uses the old one. The
unit test ``make unit-veto-timing`` checks that the first result to carry a new value
is the one at the pins in cycle C+2, after writes of each value, and it fails on a copy
of the RTL that delays the veto by one cycle.

The parameter ``DELAYED_VETO`` of ``tof3_top``, passed to ``reg_file`` and
``out_stage``, selects the bit, and its default is 1. Up to release 2.1 the default was 0
under the macro ``TOF_RELEASE_1_0``, which gave release 1.0's function and which no build
from release 1.2 on defined; release 2.2 removes the macro from the package and the
testbench.

Production test (release 2.2)
-----------------------------

Release 2.2 adds two things for production test: scan capture that sees the clock
gates' enables, and a self-test of the six SRAMs. The outline, the pins with their
edges, layers, order and places, the supply pins, the traffic function, the latency
and the throughput are release 2.1's.

Scan capture
~~~~~~~~~~~~

Each clock gate's test enable (the ``SCE`` pin of ``sg13g2_slgcp_1``) is ``scan_en``
alone, at both levels. During shift every gate is open. In capture (``test_mode`` 1,
``scan_en`` 0) a gate follows its functional enable, so the flops behind it capture
only where the enable computed from the shifted state is 1, and a fault in the enable's
logic shows in the unloaded state. ``test_mode`` keeps its other duty, the bypass of
the top's two reset synchronizers. In the tile it now drives nothing, and its pin stays
because the pins are frozen. No gate is kept open in capture. The gates that a held
core reset opens (the flag gates of ``xing_ctrl`` and the read-data and read-back gates
of ``reg_file``) follow the ``rst_n`` pin in ``test_mode``, which a tester holds high
through capture, so they follow their enables as well.

The SRAMs keep their one port and one clock in capture. The flops in front of them
hold shifted values, so a shift or capture edge may also make an access, with
``A_WEN`` and ``A_REN`` both high in some cycles, which the kit's Liberty characterizes
as a write with a read. The flops behind them (``bank_q`` and ``table_q`` of each lane,
384 flops) capture the SRAM's read data, which depends on what the array held. These
384 flops are masked: the capture check below does not compare them, and a tester
treats them as unknown in capture.

An own check on the final netlist of each level (``make capture-check``) loads 64
random patterns into every chain by shift, gives one capture pulse with ``scan_en`` at
0 and unloads by shift, once on the fault-free netlist and once with each gate's
``GATE`` input held at 0 and at 1. Faults whose gates drive disjoint flops are
simulated together in one capture, and eight faults spread over the list are also run
alone on the first 8 patterns; the check fails where the two verdicts disagree. A fault is seen when an unloaded bit differs from the
fault-free unload in some pattern. Bits that are unknown in the fault-free unload are
masked and counted. The check passes only when every fault is seen, or is on the
check's own list of gates with the reason that no pattern can show it. On release 2.1's
netlists, where ``SCE`` is ``scan_en | test_mode``, the same check sees no fault and
fails.

Self-test of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

One controller at the top (``u_mbist``, on ``clk``) tests all six SRAMs at speed, side by
side, with March C-, on raw 64-bit words. The SECDED encoder and decoder are bypassed:
the controller has its words written into the SRAMs unchanged, and the words read
back are compared bit by bit.

March C- runs six elements over the addresses, up (0 to the last) or down:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Step
     - Order
     - Operations at each address
   * - 0
     - up
     - write B
   * - 1
     - up
     - read B, write ~B
   * - 2
     - up
     - read ~B, write B
   * - 3
     - down
     - read B, write ~B
   * - 4
     - down
     - read ~B, write B
   * - 5
     - up
     - read B

It finds stuck-at, transition and address-decoder faults, and coupling faults between
two words (neighbours included) for every pair of their bits. It does not look for
coupling inside a word beyond what the alternating background shows, data retention
(it has no pause), or read disturb; faults in the functional path in front of the
select and in the SECDED logic are left to scan. The address runs over 0 to 511 in
every element. The tables take every address and the banks only addresses 0 to 255,
so in the up elements a bank is idle in the second half and in the down elements in
the first. A read and the write after it take one cycle each, so steps 1 to 4 take
1,024 cycles and steps 0 and 5 take 512, 5,120 in all.

The background B is ``0x5555555555555556`` and ~B is ``0xAAAAAAAAAAAAAAA9``. Both have
even weight (32 ones) and syndrome 1, so the SECDED decoder flags each as
uncorrectable. All zeros and all ones are clean codewords and are not used. A finished
test leaves B in every word. A test cut short leaves each word at B or ~B, or, in step
0, words not yet reached as they were. Every word that a test changed therefore reads
as uncorrectable by a lookup or by the scrub, and is counted.

The controller reaches each SRAM through a select in front of its SRAM-facing flops
(``bank_men``, ``bank_wen``, ``bank_ren``, ``bank_addr``, ``bank_din`` and the table's
five). The SRAMs keep one port, one clock pin and today's input timing, and their BIST
ports stay tied off. The select is the voted test-running bit below and the
controller's own ``active`` flag, which rises when its wait ends, so no controller flop
reaches an SRAM while no test runs, and accesses formed before the start are still made.
The gates of ``bank_din`` and ``table_din`` open for a controller write as for a
functional one. The controller broadcasts the address, the enables of banks and tables
and the written word's polarity (B or ~B) to the three lanes, and each lane compares its
own capture flops (``bank_q``, ``table_q``) with B or ~B when told, and returns one
mismatch bit for each SRAM. So no read data leave a lane strip; the wires added to each
strip are 9 of address, 6 of enables, 1 of polarity, 2 of compare and 2 of mismatch.

A read formed in cycle t reaches the SRAM-facing flops at the end of t, the SRAM at the
end of t+1 and the capture flop at the end of t+2, so the lanes compare in cycle t+3
against the polarity, address and step that the controller carries along three stages
of its own. A mismatch sets the SRAM's fail flag, and the first mismatch of a test
records the SRAM, the address and the step. Where several SRAMs mismatch in that cycle,
the record takes the first in the order bank of lane 0, 1, 2, table of lane 0, 1, 2.

Start, running bit and end
~~~~~~~~~~~~~~~~~~~~~~~~~~

A test starts with a write of ``0x4D425401`` to BIST_CMD (key ``0x4D4254`` in bits
[31:8], start in bit 0) while no test runs. Any other write to BIST_CMD does nothing,
and so does the keyed write while the voted running bit is 1, which includes the last
cycle of a test. The start sets the test-running bit, which ``reg_file`` holds in three
copies loading the voted value every cycle, like the map. Only the keyed write sets
it; the end of a test and the core reset clear it. BIST_STATUS and BIST_FAIL are
registers of the map, in three copies too. The controller's own state is single flops,
which move only while the voted bit is 1 and return to idle when it is 0.

Take the start performed by the core in cycle S: the copies load 1 at the end of S, so
the running bit is 1 from S+1. The start clears the previous test's results. The
controller waits for 16 cycles (S+1 to S+16), so that the bank reads formed up to S,
their lookups (by S+4) and scrub reads finish, forms its first access in S+17 and its
last, the read of step 5 at address 511, in S+5136, which is compared in S+5139. The
test ends in cycle S+5140: the copies load 0 at its end, done is set, and busy reads 1
for 5,140 cycles (42.74 us at 8.316 ns).

The end comes from a cycle count of the controller's own that is kept apart from its
address and step: it runs from S+1 and ends the test in S+5140 whatever the March does.
The March raises its own end flag after its last compare. A test passes only with no
mismatch and with the March's end in exactly that cycle; an early or missing end of the
March sets the sequence-error bit. So one upset in a controller flop during a test can
fail it, or cut a compare, but cannot make it pass early or hang it.

Every decision that the running bit gates is taken in the cycle in which it is
formed, from the voted bit of that cycle: a bank write and its written flag, a bank
read, a scrub read or write-back, and a table command. While the running bit is 1:

- no bank read is formed for a crossing, and every crossing in the buffer is marked not
  written, so every result whose bank read is formed from S+1 on, and until crossings
  are written again after the test, is sent as not written (every lane invalid, status
  bit 3). Pairing, m and the change of D go on as if the reads were made, and results
  keep their cadence. Results whose bank read was formed at or before S are sent as
  usual. No bank write of a new crossing is formed, and no crossing is marked written.
- the scrub forms no read and no write-back and its address stays, so a write-back
  pending at the start is dropped and its address read again after the test.
- a TBL_CMD write with one of bits [2:0] set is rejected (STATUS[5] set, acknowledged,
  no table touched).
- all other registers are read and written as usual.

A finished test leaves every bank and table word at B. A test cut short by a core
reset leaves the words that it reached at B or ~B. In either case the tables are
undefined until software loads them again, and the crossings in the buffer are not
written, so traffic resumes with results sent as not written until new crossings have
been written and read. The core reset clears the running bit, the results and the
controller, so a test cut short reports neither done nor pass. The SRAM-facing flops
have no reset: an access formed at the edge before the reset is still made, and after
it the select takes the functional path, whose enables are 0 in reset, so the SRAMs
see at most that one access, at a clock edge, as in release 2.1. The kit's rule on an
access beside a change of its BIST enable does not arise, since that enable is tied
to 0.

Software runs a test as: clear CTRL's run and scrub enables, write the key, poll
BIST_STATUS until busy is 0, read BIST_STATUS and BIST_FAIL, load every table, clear
ERR_CORR, ERR_UNCORR and STATUS, and set CTRL again. A start accepted by the register
port before a core reset can be performed after it (interface, Core reset alone), and
then runs after the reset; software reads BIST_STATUS after every core reset and lets
a running test end before it loads the tables.

Timing, cells and power
~~~~~~~~~~~~~~~~~~~~~~~

Every path of the controller and the selects is timed in ``func`` at both corners
with the clocks, modes and port budgets of release 2.1, and no exception is added.
The controller, the selects and the compares are top cells, in the strips and the
input section.

The top's absolute placed bound is release 2.1's 20,994 cells plus 1.512 times the
cells that release 2.2 adds to the synthesized top (its synthesized cells less release
2.1's 13,925), which counts the controller, the selects and compares and the new
register fields. ``make bist-cells`` reports the controller's and the selects' share
by module. The ratio check of 1.512 stays and the locked ceiling is above both. Release 2.4
holds the placed cells to 5% above release 2.3's, 27,397 in the tile and 23,303 in the
top.

The SRAMs' access power enters the power check as ``[power] macro_mw`` from the
accesses of the sustained run (the power trace of release 2.1 in runs/). The power on
the sustained run, no test running, may be at most 2% above release 2.1's figure with
that power counted (57.855 mW), 59.01 mW. Static IR drop and current density are also
judged at a test's activity, by a power and IR run of the project bench's
``selftest_power`` workload (traffic streaming and tests back to back, no run of the
twelve), with ``macro_mw`` at one access each cycle at the SRAM's costlier access, and
by the current-density check on its currents.

The ECO stage
-------------

A later change on the routed top uses its spares. ``make eco ECO=NAME`` copies the
routed top, checks every spare's cell and place and every connection that the change
reads or cuts, moves the spares' pins off their tie nets onto the new nets, removes the
wires of every touched net, and routes those nets again by incremental global and
detailed routing. The top's final stage then checks and extracts the changed layout,
and the GDS is merged as for the base. The sign-off configuration of a change holds the
base's ports, pins, pin order, outline, placement, cells and fill, the clock tree and
the TopMetal layers equal to the base, with no cell added or moved.

The stage is drilled on every release build by ``eco/spare_pair``: two spare inverters
of a spine group in series in front of one data input of the register map, which leaves
the function as it is. ``make signoff`` signs the drill off on what a metal-only change
can break, and a copy with one used spare moved by a site must fail its frozen check.

Layout
------

Every layout stage at both levels reads the flow platform's copy of the kit
(technology LEF, cell LEF, Liberty and cell GDS), which is the copy that sign-off
reads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Settings
   * - Synthesis
     - Every register keeps its own name and polarity, and the instantiated clock
       gates are kept. The top is synthesized with release 2.7's register bridge
       (``flow/top/reg_bridge_base.sv``), and ``flow/top/bridge_edit.py`` then adds the
       bridge's load check (four flops and six gates), finding its anchors from the
       bridge's named flops. A synthesis of the whole top with release 2.8's bridge
       mapped about 250 cells of other units differently and its layout lost 0.8 ns of
       setup to a deeper clock tree. Sign-off's equivalence and register checks compare
       the edited netlist with the RTL. The tile is synthesized against a clock of 7.2 ns, so that its
       datapath is built for the speed grade with room for the layout. Scan flops, ``sg13g2_dfrbp_2``, ``sg13g2_lgcp_1``,
       ``sg13g2_slgcp_1`` (except where instantiated), ``sg13g2_sighold``, three-state
       cells, latches, delay cells and ``sg13g2_antennanp`` are not used.
   * - Placement
     - Every switching port gets a buffer of its own at the edge. At the top, timing-
       driven placement at a target density of 0.6 weights nets but leaves the netlist
       alone, and repair holds slews to 1 ns, under Liberty's 2.5 ns. At 0.5 the
       three-lane top spread the SRAMs' capture flops along the strips, and setup repair
       after the tree buffered about 400 SRAM outputs.
   * - Spare cells
     - The spare groups above are added and legalized after placement, before the
       clock tree.
   * - Clock tree and repair
     - Timing is repaired at the slow and fast corners in one session after the tree
       and again after global routing, with 0.05 ns of hold margin. The tile's setup
       repair aims at 0.8 ns at both stages. The top's aims at 0.85 ns after the tree,
       where its estimate reads within 0.15 ns of sign-off, weighing area at 10% for 1%
       of the period, and mends only failing paths (0.05 ns) after global routing, where
       it reads up to 0.6 ns low on the spine's wires. There the top's hold repair keeps
       0.8 ns of setup in hand, so that no delay cell takes a path under the grade. Before
       that repair the top's weakest scan flops with more than 60 fF on their output get
       the next drive, and the voted core reset gets a placed buffer tree like
       ``scan_en``'s, with the tiles' reset pins on its top level, since each is a
       synchronous input with 1.2 ns of setup in the tile's view. The tile's tree is built of inverters alone, which keeps its latency, and
       with it the top's balance, near release 2.3's. The top's
       estimates take the technology LEF's cut resistances and sign-off's scale of the
       wire capacitance at each corner (1.12 slow, 0.88 fast). The SRAMs' constant pins
       share tie cells, up to eight pins within 80 um, after the last repair.
   * - Global routing
     - The tile keeps 35% of the Metal2 tracks and 85% of those on Metal3 and Metal4.
       The top keeps 50% on Metal2, 70% on Metal3 and 85% on Metal4 and Metal5.
   * - Antennas
     - Antenna repair after global and detailed routing. At the top, OpenROAD's antenna
       check, which sign-off runs, then reads the routed top, and each pin that it names
       gets a diode and its net is routed again.
   * - Fill
     - ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``, never decoupling cells.
   * - Views
     - The tile's abstract closes Metal1 to Metal4 but for a 2 um band along its
       edges, where the real shapes are kept for pin access, and its ``VDD`` and
       ``VSS`` pins are the Metal5 straps. Both levels' Liberty views are written one
       corner a session, with propagated clocks and no port drivers, from the final
       extraction (the technology LEF's cut resistances) with its capacitance scaled as
       sign-off scales it at that corner. The SPEF handed off is the extraction itself.

Timing budgets
--------------

Both modes are analysed at the slow (1.08 V, 125 C) and fast corners, with 250 ps of
setup uncertainty, 50 ps of hold uncertainty and 5% OCV. Budgets count from the mean
clock arrival at the registers, and every minimum delay is 0.0 ns. Inputs are driven by
``sg13g2_buf_4``, outputs load 10 fF and the fanout limit is 8.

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

The layout flow uses the func constraints with ``scan_en`` left free (and
``test_mode`` at 0 in the top), so that the shift paths and the scan-enable tree are
timed at the core period and repaired too.

The cluster inputs leave 8.316 - 3.3 - 0.25 = 4.77 ns to reach ``in_stage``, and the
vertex inputs 3.57 ns. The results leave 4.37 ns from ``out_stage`` to the pin.

All tile ports are registered at the tile edge, so a path between the top and a tile
runs from a flop on one side to a flop on the other. We give the top, which has the
long spine wires, 6.0 ns of the period. A tile data input has an input delay of 6.0 ns
and a tile output an output delay of 6.0 ns, which leaves the tile 8.316 - 6.0 - 0.25
= 2.07 ns for its port buffer, wire and flop. The tile's ``rst_n`` fans out through
the tile's own buffer tree, so it leaves the top 4.5 ns and the tile 3.57 ns for that
tree and the recovery check. The tile keeps the same delays in shift mode at 40 ns.
The top is timed against the tiles' timing views, and the broadcast and gather paths
must also meet setup and hold in the flat run with the tiles expanded.

Release 2.4 closes both levels at a speed grade 10% above the operating clock: setup is
met at 132.26 MHz (7.560 ns) at the slow corner with the same uncertainty, OCV and port
budgets, which is a setup slack of at least 0.756 ns at 8.316 ns on every path, in
sign-off at both levels and in the flat run. The grade is a margin for the slow-down of
the cells by total ionizing dose and aging, which the kit's corners do not model, and we
make no claim of how much that is. The clock, the constraints and the views stay at
8.316 ns. At the grade a tile data input keeps 8.316 - 6.0 - 0.25 - 0.756 = 1.31 ns for
its port buffer, wire and flop, and ``vx_first``, the load enable of the 204 photon
register bits of ``tile_in``, needs a three-level buffer tree to fit in it.

The raw resets reach only the clear pins of their synchronizers. They are bounded by
one ``clk`` period (8.316 ns) and have no hold check, because they are asserted
asynchronously. In shift mode they are held released, because in ``test_mode`` they
would reach the clear pins directly.

The two clocks are asynchronous, and the bridge's crossings each get a maximum delay of
one ``clk`` period (8.316 ns) with no hold check instead of a false path:

* the request into its two synchronizers on ``clk``, one cleared by the core reset and
  one outside it,
* the acknowledge, the idle flag and the core reset into their synchronizers on
  ``cfg_clk``,
* the held write enable, address and data into the core, which samples them two
  ``clk`` edges after the synchronized request rises,
* the held read data into ``reg_rdata``, which copies it only after the synchronized
  acknowledge. The bridge loads the read data at the core's completion of a request
  and keeps it only if the core reset is still high at the next ``clk`` edge, as it
  samples it there as data (``core_running``). The acknowledge rises from a kept load,
  three edges after the completion, and a kept word is held, through a core reset too,
  until the synchronizer outside the core reset sees the request dropped. A core reset
  that makes the core repeat the access therefore cannot change the word while
  ``reg_rdata`` may copy it, and a load that the reset's clear reached in part is never
  kept but loaded again by the repeated access. This rests on two bounds that timing
  closure gives: the path from the reset synchronizers to ``core_running`` is an ordinary
  ``clk`` path, so it is shorter than a period less setup, and a clear takes longer to
  reach a load than the clock skew plus hold between the two flops.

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
   * - ``test=saturate``
     - both error counters driven to 0xFFFF by lookups of damaged table words in every
       lane, held there, cleared by a write and counting again

The first six runs use vectors from the model. The other six are directed runs of
the testbench. In every access that meets the acceptance rule of the interface
document, the testbench changes ``reg_we``, ``reg_addr`` and ``reg_wdata`` right after
the request is accepted, and it checks that ``reg_rdata`` is 0 with the acknowledge of
every write.

Sign-off runs the testbench on the RTL and on the netlists, measures coverage and
mutants, checks equivalence and clock-domain crossings, and does the timing, layout
and power checks. The gate-level runs start from unknown SRAM contents, so each run
loads every table cell that its clusters use, in every lane. In CI the equivalence
checker also proves the last netlist of the flow equal to the RTL.

Checks of our own
~~~~~~~~~~~~~~~~~

Our own scripts cover what sign-off does not, and each fails when it cannot run. The
unit tests, the scan shift check and the four-state check also come with broken copies
of their input (patched RTL, a netlist with a cut or misrouted chain, a testbench that
never releases the reset), and each copy must make its check fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - reset-upset unit test (``make unit-reset-upset``)
     - no single upset copy of a voted reset synchronizer resets the core, every
       upset of two copies does, and ``test_mode`` makes the reset follow its pin
   * - SRAM-reset unit test (``make unit-sram-reset``)
     - with core resets placed from 0.1 to 8.2 ns before and after bank writes, bank
       reads, lookups, scrub reads, write-backs and register-port table writes, no
       SRAM input changes except within 50 ps after ``A_CLK``, no rising ``A_CLK``
       finds ``A_WEN`` and ``A_REN`` both high or either without ``A_MEN``, and no table
       word is wrong
   * - scan shift (``make scan-shift``)
     - on every chain of length L, from cycle L on every output bit equals the input
       bit L cycles earlier with no X, and the single one and the single zero come
       out after exactly L cycles. At the top the three copies of CTRL[2] must be
       among the own scan flops.
   * - four-state reset (``make reset-x``)
     - ID reads 0x544F4623 (0x544F4613 up to release 2.1), and ``res_valid``, ``reg_ack`` and every tile's
       ``pr_valid`` and ``pr_hit`` are 0 or 1 at every falling ``clk`` edge from the
       first after the release
   * - flat timing (``make flat-timing``)
     - every path group meets setup and hold at both corners with the tiles expanded
   * - floorplan (``make top-check-floorplan``)
     - the placed and routed top keep the targets for utilization, keep-outs, pin
       sides, macro orientation, scan chains and routing layers, every signal pin
       equals the committed pin assignment, and every spare is still tied
   * - electromigration (``make em-check``)
     - every segment and via of both supply grids is within the limits of the power
       section
   * - bank-upset and tile unit benches (``make unit-bank-upset``, ``make unit-tile``)
     - single and double bit flips in the bank SRAM model's array give the flags,
       counters and results of the reference model, and the tile alone at its ports
       matches the model on every output in every cycle
   * - floorplan of the tile (``make check-floorplan``)
     - the targets above, the committed pin assignment, and the spare cells by count,
       kind, ties, open outputs, keep-outs and reach
   * - stricter antenna deck (``make top-antenna-strict``)
     - the kit's antenna deck, reading only real diodes, finds no marker on the macro's
       GDS with the tiles merged in
   * - OpenROAD's antenna check (``make top-antenna-check``)
     - no net of the final top breaks an antenna rule, read as sign-off reads it
   * - placed cells (``make signoff-cells``)
     - the top has at most 1.512 placed cells, fill apart, for each synthesized cell,
       which is release 1.2's ratio (16,450 to 10,884), counted by kind
       (``scripts/cell_kinds.py``)
   * - take-effect of CTRL[2] (``make unit-veto-timing``)
     - the first result at the pins that carries a new CTRL[2] is the one in cycle C+2,
       after writes of 1 and of 0, with results at both C+1 and C+2
   * - sustained-run targets
     - latency at most 23 cycles, latency spread 0 and at most 3 cycles per decision,
       taken from ``test=workload``, with the latency of every crossing listed by
       ``scripts/latency_list.py``

The scan shift check holds ``scan_en``, ``test_mode``, ``rst_n`` and ``cfg_rst_n`` at 1
and clocks both clocks at 40 ns. It shifts zeros, a single one, ones, a single zero and
then pseudo-random bits, at least twice the chain length in all. L is the number of
scan flops on the chain, which must equal the count in the scan insertion report.

The four-state check starts with all state unknown, asserts both resets 17 ns in and
releases them together at 385 ns, then runs 400 ``clk`` cycles with idle inputs. The
data outputs are reported but not checked. Note that ``scan_out`` stays unknown in
functional mode, because the last flop of a chain has no reset.

The flat timing run puts each path in a group: broadcast (from the ``u_bcast`` flops
and the ``vx_`` flops of ``u_in_stage`` to the tile registers fed by the ``bc_`` and
``vx_`` pins), gather (from the flops that drive the tiles' ``pr_`` pins to the
``gather_`` registers of ``u_reduce``), tile inputs, tile (tile register to tile
register), top (top register to top register), inputs, outputs, reset, the register
port in and out, SRAM writes and reads, and clock gates. No path is left in its
clock's own group. The
slow corner is 1.08 V and 125 C for cells and SRAMs alike. The fast corner is 1.32 V
and -40 C for the cells, with the SRAMs at -55 C, because the kit ships the SRAMs'
fast view only at that temperature.

The own checks of the top read the released top, the flow's routed top. The floorplan
check compares each pin's edge, order along the edge,
layer, status, centre and shape with the assignment file.

The floorplan check takes a pin to be on a side when it lies within 1 um of that die
edge, and holds the die's width over its height to 1.3 within 0.1%. A chain is whole
when it runs from ``scan_in[k]`` to ``scan_out[k]``, the tile chains counting as part
of it, and every scan flop but the spares must be on exactly one whole chain.

Each run's figures are recorded in ``runs/``. The figures that a release is signed off
with, among them the slack, the clock latency and skew, the power and the IR drop, are
given in the README and the release notes.
