Amboseli-TOF interface
======================

The macro ``tof3_top`` has two clock domains. The core domain (``clk``, 8.316 ns)
takes the cluster and vertex streams at the west edge and sends one result per bunch
crossing at the east edge. The configuration domain (``cfg_clk``, 50 ns or slower,
asynchronous to ``clk``) serves the register port at the north edge. Each input and
output is registered right at its pin, except clocks, resets, scan and ``test_mode``. All
flops use the rising edge. This page gives everything that can be seen at the ports and
registers. The specification describes how the design produces it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 9 7 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low
   * - ``cl_valid``
     - in
     - 3
     - clk
     - west
     - bit w qualifies cluster word w
   * - ``cl_data``
     - in
     - 192
     - clk
     - west
     - cluster word w in ``cl_data[64w+63:64w]``
   * - ``cl_first``
     - in
     - 1
     - clk
     - west
     - first cycle of a cluster crossing
   * - ``vx_valid``
     - in
     - 4
     - clk
     - west
     - bit w qualifies vertex word w
   * - ``vx_data``
     - in
     - 128
     - clk
     - west
     - vertex word w in ``vx_data[32w+31:32w]``
   * - ``vx_first``
     - in
     - 1
     - clk
     - west
     - first cycle of a vertex crossing
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - high for one cycle per vertex crossing
   * - ``res_data``
     - out
     - 120
     - clk
     - east
     - result word, held until the next result
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - north
     - configuration reset, active low
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - north
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers (up to release 2.1 it also enabled every clock
       gate)
   * - ``scan_in``
     - in
     - 5
     -
     - south
     - chains 0 to 3 on ``clk``, chain 4 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 5
     -
     - south
     - chains 0 to 3 on ``clk``, chain 4 on ``cfg_clk``

The width of ``res_data`` follows ``N_LANES``, the number of photon lanes, which is 3
in this design (release 2.0). ``res_data`` is ``36*N_LANES+12`` = 120 bits wide. Port
timing budgets are given in the specification's timing section.

Releases 1.0 to 1.2, the macro ``tof_top``, have two lanes and follow this page with
``N_LANES`` = 2. Each of their crossings keeps two clusters, their ``res_data`` is
84 bits wide, their ID reads 0x544F4612 and their TBL_SEL accepts lanes 0 and 1.

Input words
-----------

Times and lengths are 14-bit two's complement. The time LSB is 10 ps and the length
LSB is the distance light travels in 10 ps.

.. list-table:: Cluster word (64 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Format
   * - [15:0]
     - energy
     - unsigned
   * - [24:16]
     - cell index
     - unsigned, 0 to 511, addresses the lane's geometry table
   * - [38:25]
     - time
     - signed
   * - [52:39]
     - pointing z
     - signed, z of the shower's direction at the beam line
   * - [63:53]
     - reserved
     - ignored

.. list-table:: Vertex word (32 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Format
   * - [13:0]
     - z
     - signed
   * - [27:14]
     - time
     - signed
   * - [31:28]
     - reserved
     - ignored

A crossing lasts three cycles on each stream, its phases 0, 1 and 2. A cluster
crossing brings up to nine cluster words. A vertex crossing brings up to twelve
vertices, and the vertex in word w of the cycle in phase ``slot`` has index
``v = 4*slot + w``. Vertex 0 is the primary vertex. A word whose valid bit is 0 is
ignored.

Framing
-------

Each stream has its own phase counter (0, 1, 2), and the cluster stream also has an
8-bit crossing counter. The rules below count cycles at the pins. The macro applies them
one cycle later, after the input registers, which changes nothing but the latency.

After a core reset both streams are unframed and the crossing counter holds 0. The
first cycle with ``first`` high frames its stream at once. That cycle becomes phase 0,
and for the cluster stream it starts crossing 0. From then on the phase counter runs
freely, 0, 1, 2, 0, and the crossing counter increments at every cluster phase 0,
wrapping from 255 to 0.

A framed stream disagrees in a cycle where ``first`` is high outside phase 0, or low
in phase 0. A disagreement sets the stream's sticky bit in STATUS and status bit 0 of
the result of the vertex crossing that contains the cycle. It changes neither counter.
A single missing or extra ``first`` therefore costs nothing but these two bits.

A stream is re-aligned when ``first`` is high in phase q (q not 0) and was also high
exactly three cycles earlier. That cycle disagrees and becomes phase 0, and the
stream's re-aligned bit in STATUS is set. On the cluster stream the cycle starts a new
crossing and the crossing counter increments. The other effects differ.

* Cluster stream. The crossing cut short and the crossing before it are not written.
  Their results will show status bit 3.
* Vertex stream. The vertex crossing cut short and the one before it are sent with
  every lane invalid and status bits 0 and 3 set. Each result keeps its own latency,
  so two results can arrive one or two cycles apart at a re-alignment.

For example, a cluster stream framed with phase 0 in cycles 0, 3, 6 and so on receives
``cl_first`` in cycles 4 and 7 instead. Cycles 3, 4, 6 and 7 disagree. Cycle 7
re-aligns the stream and starts a crossing, and the crossings that began in cycles 3
and 6 are not written.

Clusters, pairing and the buffer offset
---------------------------------------

The cluster words of a crossing are merged into three photon lanes. Of the valid words
of the crossing's three cycles, lane 0 takes the one of highest energy, lane 1 the next
and lane 2 the third, and the others are dropped. Equal energies go to the earlier
cycle and then to the lower word index. For example, with energies 900 (cycle 0,
word 2), 900 (cycle 1, word 0), 900 (cycle 2, word 0) and 900 (cycle 2, word 1), lanes
0, 1 and 2 take the first three and the fourth is dropped. A lane with no cluster is
invalid. The merge follows the phase counter, never the raw ``cl_first`` input.

Cluster crossing c is written to the buffer if all three of its cycles were framed,
the run enable (CTRL[0]) is 1 in cluster phase 2 of crossing c+1, and no re-alignment
marked it. The write itself is made in cluster phase 0 of crossing c+2. A crossing
with no clusters is still written, with every lane invalid. A crossing for which the
run enable was 0 reads as not written, even though its bank address may still hold the
crossing of 256 crossings earlier. Core reset marks all crossings as not written.

The vertex crossing whose phase 0 falls in cluster crossing n is paired with cluster
crossing m = (n - D) mod 256, where D is the buffer offset in use (set through
register OFFSET). The vertex framing can lie 0, 1 or 2 cycles after the cluster
framing, and pairing and latency are the same for all three offsets. The result
carries m, with n taken as 0 while the cluster stream is unframed and with the D of
the latest bank read made at least 8 cycles before the vertex phase 0. Bank reads go
on in their phase whether or not the cluster stream is framed, so this is the D in
use at that read. A core reset sets D to 160, and an OFFSET write changes it (with
D = 6, the vertex crossings in cluster crossings 0 to 2 carry m = 250, 251 and 252).
The result is sent as not written (every lane invalid, status bit 3) in three cases:

* crossing m was not written,
* its bank read has a new D, that is, a D that differs from the D of the previous bank
  read, which a core reset sets to 160 (so an accepted OFFSET write of the value already
  in use is not a new D). Where a vertex re-alignment gives that bank read two results,
  both are sent as not written,
* its bank read was not made in time. The read for a vertex crossing whose phase 0 is
  cycle T of cluster crossing n is made in phase 1 of crossing n-3, and it must come
  at least 8 cycles before T. Put another way, the cluster crossing in progress at
  cycle T-9 must be n-3, and it must have had a phase 1.

With steady framing the read comes 8 to 10 cycles before T, for all three offsets.
The read is missing for the vertex crossings in cluster crossings 0 to 2 after the
cluster stream is framed, and for the one three crossings after a crossing cut short
in its phase 1. A cluster re-alignment in phase q also starts the next crossings 3-q
cycles early. If the first vertex phase 0 at or after the re-aligned cycle lies fewer
than 3 cycles after the start of the crossing cut short, the vertex crossings in the
next three cluster crossings, starting with the re-aligned one, are sent as not
written.

Result word
-----------

``res_valid`` is high for one cycle in every vertex crossing once the vertex stream
has been framed after a core reset, whatever the data, and low before that. Results
then keep coming every three cycles even if ``vx_first`` stops.
``res_data`` is held from one result to the next, and its value before the first result
after a core reset is not specified.

If vertex word 0 of a crossing (with ``vx_first``) is at the west pins in cycle V,
``res_valid`` of its result is high at the east pins in cycle V+20. The latency is the
same for all crossings and framing offsets. The specification's limit is 23.

.. list-table:: ``res_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [36l+35:36l]
     - lane l (l = 0, 1, 2), see the next table
   * - [115:108]
     - cluster crossing number m used for this result
   * - [116]
     - status 0, framing disagreement. Either stream disagreed in a cycle from this
       vertex crossing's phase 0 up to the next vertex phase 0, or the crossing was cut
       short by a vertex re-alignment or precedes one.
   * - [117]
     - status 1, a single-bit error was corrected in a bank or table word read for
       this result
   * - [118]
     - status 2, a double-bit error was found in a bank or table word read for this
       result (that lane is invalid)
   * - [119]
     - status 3, not written (every lane invalid)

.. list-table:: Lane field (36 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [13:0]
     - residual
     - time residual to the primary vertex, signed, saturated to -8191 to 8191.
       The code -8192 (0x2000) means that the photon or vertex 0 is invalid.
   * - [29:14]
     - chi2
     - best chi2, unsigned, 0xFFFF if the photon has no valid vertex
   * - [33:30]
     - index
     - vertex index of the best chi2, 15 if the photon has no valid vertex
   * - [34]
     - delayed
     - delayed photon flag
   * - [35]
     - valid
     - the photon is valid

An invalid lane reads valid 0, delayed 0, index 15, chi2 0xFFFF and residual -8192, so
its 36 bits are ``0x3FFFFE000``. A result sent as not written for crossing m = 0xAB is
therefore ``0x8AB3FFFFE0003FFFFE0003FFFFE000``. A photon is valid when its crossing was
written, its bank word holds a cluster (lane valid bit 1), and neither its bank word
nor its table word has a double-bit error.

Status bits 1 and 2 look at the bank words of all lanes of a written crossing and at
the table word of each lane whose bank word holds a cluster and is correctable. For a
result sent as not written, bits 1 and 2 are 0.

Evaluation
----------

For a valid photon the lane's geometry table gives, at its cell index, the radius
squared ``r2`` (unsigned), the cell's z ``zcell`` and its time offset ``toff``. The
photon's pointing z is ``zpnt`` and its time ``tcl`` is the cluster time minus
``toff`` (15 bits, signed). For each valid vertex (``zvtx``, ``tvtx``) the macro
computes, bit exactly, at full width:

* ``dz = zcell - zvtx`` and ``l = floor(sqrt(r2 + dz*dz))``, the flight path. The
  radicand fits in 29 bits and ``l`` in 15 bits.
* ``dt = tcl - tvtx - l``, 17 bits signed, which cannot overflow.
* ``dzp = zpnt - zvtx``.
* ``chi2 = min(0xFFFF, (w_t*dt*dt + w_z*dzp*dzp) >> shift)``, with the 8-bit unsigned
  weights ``w_t`` and ``w_z`` and the 5-bit ``shift`` of register WEIGHTS. The sum is
  formed at full precision (42 bits) and the shift truncates.

The best vertex of a lane is the valid vertex with the lowest chi2, with equal values
going to the lower index. A valid vertex always beats no vertex, even at chi2 0xFFFF.
The residual is ``dt`` to vertex 0, saturated. The lane is flagged delayed when the
photon and vertex 0 are valid, the best chi2 is greater than THR_CHI2 (unsigned), and
the residual is greater than THR_DT (signed, 14 bits).

Memory words and the SECDED code
--------------------------------

Each lane has a 256-word cluster bank and a 512-word geometry table. Both store 57 data
bits as a 64-bit SECDED codeword. Software sees the code through the raw table write and
the read back, so it is given exactly.

.. list-table:: Table word
   :header-rows: 1
   :widths: 20 30 50

   * - Data bits
     - Field
     - Format
   * - d[23:0]
     - ``r2``
     - unsigned
   * - d[37:24]
     - ``zcell``
     - signed
   * - d[51:38]
     - ``toff``
     - signed
   * - d[56:52]
     - reserved
     - written as 0, ignored by the lookup

A bank word holds the cluster word's bits [52:0] in d[52:0], the lane valid bit in
d[53], and 0 in d[56:54]. A lane with no cluster stores d = 0.

The codeword c[63:0] is a Hamming code over positions 1 to 63 with an overall parity
bit c[0]. The check bits sit at the positions that are powers of two (1, 2, 4, 8, 16
and 32). The data bits fill the other positions in increasing order:

.. list-table::
   :header-rows: 1

   * - Data bits
     - d[0]
     - d[3:1]
     - d[10:4]
     - d[25:11]
     - d[56:26]
   * - Positions
     - 3
     - 7 to 5
     - 15 to 9
     - 31 to 17
     - 63 to 33

The check bit at position 2^k is the XOR of the data-holding positions p whose bit k
is 1. c[0] is the XOR of c[63:1], so the XOR of all 64 bits is 0. For example, d = 1
encodes as c = 0x000000000000000F.

To decode, the syndrome s is the XOR of the positions p (1 to 63) where c[p] is 1, and
P is the XOR of all 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Outcome
   * - s = 0, P = 0
     - clean
   * - P = 1
     - single-bit error at position s (c[0] when s = 0), corrected
   * - s not 0, P = 0
     - double-bit error, uncorrectable

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid.
2. The macro performs the access in the core domain and raises ``reg_ack``, with
   ``reg_rdata`` valid for a read.
3. The host drops ``reg_req``.
4. The macro drops ``reg_ack``.

The host may raise ``reg_req`` again once ``reg_ack`` is low. A write has taken effect
in the core before ``reg_ack`` rises, and ``reg_rdata`` stays 0 while a write is
acknowledged. Reads have no side effects. ``reg_req`` is registered at its pin, so a
request is accepted at the earliest at the second ``cfg_clk`` edge at which it is
high. The bridge accepts a request only when it is idle, out of reset, and sees the
core out of reset and the previous access complete. Until then ``reg_req`` simply
waits.

The bridge copies ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the ``cfg_clk`` edge at
which it accepts the request, and the access uses only these copies. A request raised
after ``reg_ack`` of the previous access has fallen, with ``rst_n`` and ``cfg_rst_n``
high for more than four ``cfg_clk`` cycles, is accepted at the second rising ``cfg_clk``
edge at which ``reg_req`` is high. This holds also when ``rst_n`` falls after ``reg_req`` has risen,
and the access is then performed after the core reset. From that edge on the host may
change the three fields without changing the access. A host that cannot tell when its
request was accepted holds them until ``reg_ack`` rises.

Registers are 32 bits at word addresses. Unused bits read 0 and ignore writes. Other
addresses read 0 and ignore writes. Reset values are those set by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 16 50

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x544F4623
     - [31:8] 0x544F46, [7:4] version 2 (1 up to release 2.1), [3:0] ``N_LANES``
   * - 0x01
     - CTRL
     - RW
     - 0x00000000
     - [0] run enable, [1] scrub enable, [2] delayed veto on framing disagreement
       (from release 1.1; reads 0 and ignores writes in release 1.0)
   * - 0x02
     - WEIGHTS
     - RW
     - 0x00000101
     - [7:0] ``w_t``, [15:8] ``w_z``, [20:16] ``shift``
   * - 0x03
     - THR_CHI2
     - RW
     - 0x0000FFFF
     - [15:0] chi2 threshold, unsigned
   * - 0x04
     - THR_DT
     - RW
     - 0x00001FFF
     - [13:0] residual threshold, signed, read back without sign extension
   * - 0x05
     - OFFSET
     - RW
     - 0x000000A0
     - [7:0] buffer offset D, 5 to 160. A write requests a new D, and a read returns
       the last D accepted, which the datapath takes at its next bank read, within
       one crossing.
   * - 0x06
     - STATUS
     - W1C
     - 0x00000000
     - sticky events, see below
   * - 0x07
     - ERR_CORR
     - RO, any write clears
     - 0x00000000
     - [15:0] corrected words, saturating at 0xFFFF
   * - 0x08
     - ERR_UNCORR
     - RO, any write clears
     - 0x00000000
     - [15:0] uncorrectable words, saturating at 0xFFFF
   * - 0x10
     - TBL_SEL
     - RW
     - 0x00000000
     - [1:0] lane
   * - 0x11
     - TBL_ADDR
     - RW
     - 0x00000000
     - [8:0] table address
   * - 0x12
     - TBL_DATA0
     - RW
     - 0x00000000
     - [31:0] d[31:0], or c[31:0] for a raw write
   * - 0x13
     - TBL_DATA1
     - RW
     - 0x00000000
     - [31:0] as written. A write uses [24:0] as d[56:32] and ignores [31:25], and a
       raw write uses [31:0] as c[63:32].
   * - 0x14
     - TBL_CMD
     - WO, reads 0
     - 
     - [0] write, [1] raw write, [2] read back
   * - 0x15
     - TBL_RDATA0
     - RO
     - 0x00000000
     - c[31:0] of the last read back
   * - 0x16
     - TBL_RDATA1
     - RO
     - 0x00000000
     - c[63:32] of the last read back
   * - 0x18 to 0x1A
     - BIST_CMD, BIST_STATUS, BIST_FAIL
     - see Self-test
     -
     - from release 2.2

.. list-table:: STATUS bits (sticky, write 1 to clear)
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - a cluster stream disagreement
   * - 1
     - a vertex stream disagreement
   * - 2
     - a cluster stream re-alignment
   * - 3
     - a vertex stream re-alignment
   * - 4
     - an OFFSET write outside 5 to 160 (D is left unchanged)
   * - 5
     - a rejected table command
   * - 6
     - a corrected word, counted in ERR_CORR
   * - 7
     - an uncorrectable word, counted in ERR_UNCORR

The error counters count every word that sets status bit 1 or 2 of a result (a result
with two corrected words counts two), and every scrub read that finds an error. A
result sent as not written counts nothing.

Delayed veto
~~~~~~~~~~~~

While the delayed veto (CTRL[2], from release 1.1) is 1, a result whose status bit 0
is set has the delayed bit of every lane (``res_data[34]``, ``res_data[70]`` and
``res_data[106]``) at 0. All other bits of the result, ``res_valid``, STATUS and the
error counters are the same as with the veto at 0. A result whose ``res_valid`` is high
after ``reg_ack`` of a CTRL write rose uses the written value, and a result that left
before ``reg_req`` of the write rose uses the previous one. A result between the two
uses one of them for all its lanes. In core cycles, a write that the core performs in
cycle C applies from the result at the pins in cycle C+2 on.

Release 2.0 always has the bit, and its ID (0x544F4613) tells it from the two-lane
releases. These all read ID 0x544F4612, so software tells release 1.0 from releases 1.1
and 1.2 by CTRL[2]. It reads CTRL, writes it back with the same run and scrub bits and
bit 2 set, reads it again, and then writes the first value back. The second read gives
bit 2 = 1 in releases 1.1 and 1.2 and 0 in release 1.0. Releases 1.1 and 1.2 have the
same function at the ports and no register tells them apart. Because bits 0 and 1 are
written unchanged, the probe can run during traffic, and only results that leave while
the veto is set can lose delayed bits.

Table commands
~~~~~~~~~~~~~~

A table is loaded by writing TBL_SEL, TBL_ADDR, TBL_DATA0 and TBL_DATA1 and then
TBL_CMD. The staging registers keep their values, so a further command needs only the
registers that change. TBL_CMD takes exactly one of its bits [2:0].

* Write (1) encodes d[56:0] and stores the codeword.
* Raw write (2) stores TBL_DATA1:TBL_DATA0 as the codeword unchanged, which is how
  software injects errors.
* Read back (4) copies the stored codeword of the lane and address, uncorrected, into
  TBL_RDATA0 and TBL_RDATA1.

``reg_ack`` of a TBL_CMD write comes after the table operation is complete. A command
is rejected when it names a lane of 3 (``N_LANES``) or more, when its staging
registers have not each been written since the last core reset (all four for a write
or raw write, TBL_SEL and TBL_ADDR for a read back), or when TBL_CMD has more than one
of bits [2:0] set. A rejected command touches no table and no TBL_RDATA register, sets
STATUS[5] and is still acknowledged. A TBL_CMD write with bits [2:0] all 0 does
nothing.

Self-test
~~~~~~~~~

From release 2.2 the macro tests its six SRAMs on command, at speed, with March C- on
raw 64-bit words (the specification gives the algorithm). The registers are in the map,
in three copies like the others:

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 16 50

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x18
     - BIST_CMD
     - WO, reads 0
     -
     - [31:8] key 0x4D4254, [0] start. Only ``0x4D425401`` starts a test, and only
       while none runs; every other write does nothing.
   * - 0x19
     - BIST_STATUS
     - RO
     - 0x00000000
     - [0] busy, [1] done, [2] pass (done, no SRAM failed, no sequence error),
       [3] sequence error, [10:8] bank of lane 0, 1, 2 failed, [14:12] table of lane
       0, 1, 2 failed
   * - 0x1A
     - BIST_FAIL
     - RO
     - 0x00000000
     - first failure of the last test: [8:0] address, [13:12] lane, [14] 1 for the
       table, 0 for the bank, [19:16] step (1 to 5), [31] a failure was recorded

A test runs for exactly 5,140 cycles of ``clk`` (42.74 us) from the cycle after the core
performs the start: busy is 1 in those cycles. The start clears BIST_STATUS and
BIST_FAIL and sets busy. At the end busy falls, done rises, and pass is done with bits
[14:8] and the sequence error all 0. The first failure is the first word read back that
differs from the word expected; where several SRAMs differ in that cycle, the first in
the order bank of lane 0, 1, 2, table of lane 0, 1, 2. The sequence error is set when
the March's own end does not come in the test's last cycle, which only an upset or a
fault in the controller gives. A core reset during a test ends it and clears all three
registers, so the test reports neither done nor pass.

While a test runs:

* results keep their cadence. Results of vertex crossings framed at the pins more than
  24 cycles before ``reg_req`` of the start rose are sent as usual. Those framed after
  its ``reg_ack`` rose are sent as not written (every lane invalid, status bit 3), and
  so is each later result until crossings written after the test are read; each one in
  between is one or the other. The crossing number m is as without a test. In core
  cycles, a result whose bank read is formed after the start is sent as not written,
  and the crossings in the buffer are marked not written, as after a core reset.
* the scrub makes no reads and no write-backs, and its address holds; a write-back
  found just before the start is dropped and its word read again after the test.
* a TBL_CMD write with one of bits [2:0] set is rejected (STATUS[5] set, still
  acknowledged).
* the other registers work as usual.

A test leaves every word of the banks and tables at ``0x5555555555555556`` when it
finishes, and each word that it reached at that word or ``0xAAAAAAAAAAAAAAA9`` when a
core reset cuts it short. Both are uncorrectable to the SECDED code. A core reset that
falls as a test write is formed can also leave one word of each SRAM holding a mix of the
two words, at an address that mixes the one written with another. The tables are
undefined after a test, finished or cut short, until software loads them again.
Lookups and scrubs before the reload count uncorrectable words in ERR_UNCORR and
STATUS[7].

Software clears CTRL's run and scrub enables, writes ``0x4D425401`` to BIST_CMD,
polls BIST_STATUS until busy is 0, reads BIST_STATUS and BIST_FAIL, loads every table,
clears ERR_CORR, ERR_UNCORR and STATUS, and sets CTRL again. A BIST_CMD write is one of
the writes that a core reset can leave performed once before it, once after it, or
both (section Core reset alone), and a start performed after the reset runs a test
then. Software therefore reads BIST_STATUS after every core reset, and lets a running
test end before it loads the tables.

Scrubbing
~~~~~~~~~

While the scrub enable (CTRL[1]) is 1, each lane's table is scrubbed at one address per
cluster crossing, whether or not the cluster stream is framed. The scrub address starts
at 0 after a core reset, steps through 0 to 511 and wraps, and holds while the scrub
enable is 0. The address advances once its
word is found clean or uncorrectable. If a scrub read finds a single-bit error, the
next crossing writes the corrected word back to that address instead of reading the
next one, and the address advances with the write-back. A double-bit error is counted
and left in place. After a cluster re-alignment or a change of the scrub enable the
next crossing's scrub cycle can be lost, and the write-back is then dropped and the
address read, and its error counted, again.
Software should set the scrub enable once the tables are loaded.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside
the macro. In ``test_mode`` both follow their pins directly.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is released inside through three two-flop synchronizers whose majority drives
the core, so the core leaves reset after the second rising ``clk`` edge at which
``rst_n`` is seen high. The core reset:

* returns the core registers to their reset values, so the run and scrub enables are 0,
  D is 160, and STATUS and both counters are 0,
* forgets which table staging registers were written,
* marks all buffered crossings as not written,
* unframes both streams, clears the crossing counter and the scrub address, and
  discards the crossings in flight, so ``res_valid`` stays low until the vertex stream
  is framed again.

It keeps the contents of the banks and tables and never changes an SRAM input except at a
``clk`` edge, so a reset during an access cannot corrupt a table word. An SRAM access
formed at the ``clk`` edge before ``rst_n`` falls is still made at the next edge, so a
table write or scrub write-back formed there is completed during the reset. The access
formed at the edge where the reset's clear arrives is made whole or not at all: a table
write goes to the address that its command or the scrub named, with the whole word asked
for, or is dropped, and a read never turns into a write. The core reset does not touch
the configuration domain.

The streams are ignored while the core is in reset. The first input cycle that counts
is the one sampled at the first rising ``clk`` edge after the core leaves reset.

The register port sees the core reset through a two-flop synchronizer on ``cfg_clk``,
so it stops accepting requests at most two ``cfg_clk`` cycles after ``rst_n`` falls,
and accepts none until the core is out of reset. A request accepted in those two
cycles waits and is performed after the core reset ends. A table command performed
that way is rejected, because the staging was forgotten. The same happens to a write
or raw write command (TBL_CMD 1 or 2) whose table write the reset met. It is performed
again after the reset and rejected, so it is acknowledged with STATUS[5] set whether or
not the table word was written, and software reads such a word back rather than trust
STATUS[5]. A read that meets a core reset returns one whole word. It is
the register's value from before the reset if the core answered the read at least two
``clk`` cycles before ``rst_n`` fell, its value after the reset if ``rst_n`` fell before
the answer, and either of the two in between. The core reset also erases the core's record
of an access in progress, so for a write the outcome depends on when ``reg_ack`` rises.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ``reg_ack`` of a write rises
     - Outcome
   * - before the core reset is asserted, or while it is asserted
     - The write was performed before the reset, and the reset has cleared it.
   * - within two ``cfg_clk`` cycles after the core reset ends
     - Either outcome.
   * - more than two ``cfg_clk`` cycles after the core reset ends
     - The write is in effect. It was performed after the reset and may also have
       been performed once before it, which matters only for STATUS, the counters,
       TBL_CMD and BIST_CMD.

A write acknowledged before or during a core reset, or within two ``cfg_clk`` cycles
after it ends, may therefore have been cleared by that reset, so software reads such a
register back.

After a core reset, software must set WEIGHTS, THR_CHI2, THR_DT and OFFSET again if
they differ from the reset values, and then set CTRL. The tables keep their contents,
except after a reset that meets a table write as described above.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` is released like the core reset, through three voted two-flop
synchronizers on ``cfg_clk``, so the register port leaves reset after the second
rising ``cfg_clk`` edge at which ``cfg_rst_n`` is seen high. It clears only the
handshake state of the register port, so ``reg_ack`` goes low, ``reg_rdata`` goes to 0
and a request in progress is dropped. The registers, the tables and the
traffic are not affected, and neither are the bridge's held copies of ``reg_we``,
``reg_addr`` and ``reg_wdata``. A request cut short by the configuration reset
therefore takes effect fully or not at all. While the configuration reset is
asserted no request is accepted. After it the bridge accepts nothing until it sees the
core idle, through the core's own synchronizer, which is at the earliest at the second
``cfg_clk`` edge after the port leaves reset. A ``reg_req`` still high when the
configuration reset ends is taken as a new request.

A host that cut a write short should read the register back, or repeat the write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Bank write and bank read of a lane
     - Never in one cycle. The write is in cluster phase 0 and the read in cluster
       phase 1, whatever the vertex framing offset. At D = 5 the read of a crossing
       comes one cycle after its write and returns the new word.
   * - Bank write and a later crossing at the same address
     - An address is rewritten 256 crossings later, and D is at most 160, so every
       read comes before the overwrite.
   * - Table lookup, register-port table access and scrub of a lane
     - Never in one cycle. While the framing is steady, phase 0 is for the register
       port, phase 1 for the lookup and phase 2 for the scrub. The lookup always comes
       3 cycles after its bank read, so after a cluster re-alignment it can fall in
       another phase, and it then wins the cycle. A register-port access that meets it
       waits for the next phase 2, and a scrub that meets it skips that crossing. A
       lookup in a later cycle than a register-port write reads the new word. Each
       lookup reads one whole word, old or new.
   * - Register-port write or raw write to the address of a pending scrub write-back
     - The write-back is cancelled and the register-port word stays.
   * - Read back of an address with a pending write-back
     - Returns the codeword stored at that time, still holding its error.
   * - Lookup of a word with a single-bit error, before its write-back
     - Corrected on the fly, counted, and shown in status bit 1 of the result.
   * - Write of WEIGHTS, THR_CHI2, THR_DT or a table word during traffic
     - Each result is computed with one consistent setting, old or new. Results of
       vertex crossings framed at the pins more than 24 cycles before ``reg_req``
       rose use the old one, and those framed after ``reg_ack`` rose use the new
       one.
   * - Write of OFFSET during traffic
     - The new D is taken at the bank read of a crossing. The first result read with it
       is sent as not written, and carries m computed with the new D. Results of
       vertex crossings framed more than 24 cycles before ``reg_req`` rose use the
       old D, and those framed after ``reg_ack`` rose use the new D. A rejected write
       changes nothing.
   * - Write of CTRL during traffic
     - The run enable counts when the write of a crossing is formed, as given under
       clusters and pairing above. Cluster crossings that begin at the pins after
       ``reg_ack`` rose use the new value. The delayed veto follows its own rule under
       Delayed veto: each result uses one value for all its lanes, the new one after
       ``reg_ack`` rose.
   * - Table command after a core reset, staging not written again
     - Rejected, STATUS[5] set, acknowledged.
   * - Register request and core reset
     - Not accepted during the reset. A write acknowledged near the reset has the
       outcome given under the core reset above.
   * - Register request and configuration reset
     - Takes effect fully or not at all.
   * - Self-test start and traffic in flight
     - Bank reads formed up to the cycle of the start and their lookups are made and
       their results sent as usual; later ones are not made (section Self-test). A
       scrub write-back found just before the start is dropped.
   * - Self-test start and a table command
     - None can be in flight at the start. A table command during a test is rejected.
   * - Self-test start in the last cycle of a test
     - Does nothing, as any start while a test runs.
   * - Self-test and a core reset
     - The reset ends the test; BIST_STATUS and BIST_FAIL read 0. A start accepted
       before the reset may run after it.
   * - Self-test and a configuration reset
     - The test goes on.
   * - STATUS write of 1 and an event on the same bit in one cycle
     - The bit stays set.
   * - Counter clear and a counted word in one cycle
     - The word is counted after the clear.

Scan
----

The macro has five scan chains. Chains 0 to 3 hold ``clk`` flops, each passing through
a share of the top's flops and then through one tile, and chain 4 holds the
``cfg_clk`` flops, so no chain mixes clocks. The three flops of the delayed veto are on
the chains from release 1.2 on (in release 1.1 they are in no chain). Shifting takes
``scan_en`` at 1, both resets held high and both clocks at 40 ns. ``test_mode`` at 1 bypasses both reset
synchronizers. ``scan_en`` at 1 opens every clock gate; with ``scan_en`` at 0 each gate
follows its functional enable, also in ``test_mode`` (up to release 2.1 ``test_mode``
opened every gate too). In capture the 384 flops that take the SRAMs' read data are
unknown. In functional operation ``scan_en`` and
``test_mode`` must be 0. With ``test_mode`` at 1 and ``scan_en`` at 0 the macro has no
defined function. ``scan_out`` has no defined value in functional operation, because
the last flop of each chain has no reset.
