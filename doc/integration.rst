Amboseli-TOF integration notes
==============================

Amboseli-TOF (``tof_top``) is the photon time-of-flight vertex trigger of the sector's
Level-1 trigger ASIC, delivered as a hard macro in IHP SG13G2. In every bunch crossing
it keeps the two most energetic photon clusters of the sector, holds them until the
crossing's vertices arrive from the track trigger, tests each photon against up to
twelve vertices and sends one 84-bit result east. The cluster and vertex streams enter
at the west edge, the results leave at the east edge, and a register port on the north
edge configures it. It has one supply pair, two clocks and two resets. Inside it holds
four evaluator tiles (``tof_tile``), four SRAMs and the top-level logic. The ports and
registers are specified in the Amboseli-TOF interface document, and the design and its
timing budgets in the Amboseli-TOF specification.

Figures of the layout in these notes are those of the release run, which is recorded in
``runs/``.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Content
   * - 1.0
     - 8087a90
     - the macro as first signed off
   * - 1.1
     - 45112ba
     - release 1.0's layout with the delayed veto (CTRL[2]) added in metal only, on
       spare cells of the top. The tile, the SRAMs, the outline, the pins and every
       cell and its place are those of release 1.0.
   * - 1.2
     - 84090d4
     - release 1.1's function with the top laid out again: the delayed veto synthesized
       with the rest, clock gates on seldom-loaded registers, and about a quarter fewer
       placed cells. The tile's layout is release 1.0's, and the Liberty views of both
       levels are written at sign-off's corner parasitics.

Release 1.2 replaces release 1.1 as a drop-in. Its outline, ports, pins (place, layer,
order) and the pins of its LEF abstract equal release 1.1's, and its function at the
ports is the same, CTRL[2] resetting to 0 and ID reading 0x544F4612. What changes for
the chip is in the views: the Liberty timing (see Views and corners and Clocks), the
obstructions and antenna data of the LEF, and the GDS.

With CTRL[2] at its reset value 0, releases 1.1 and 1.2 behave exactly as release 1.0.
With it set, every lane's delayed bit of a result whose status bit 0 (framing
disagreement) is set reads 0. A result that leaves after ``reg_ack`` of the CTRL write
rose uses the new value. ID is 0x544F4612 in every release, so software tells release
1.0 from the others by CTRL[2]. It reads CTRL, writes the same run and scrub bits back
with bit 2 set, reads CTRL again and restores the first value. Releases 1.1 and 1.2
return bit 2 as written, and release 1.0 returns 0, because its unused bits read 0.
Writing bits 0 and 1 unchanged keeps the run and scrub enables on during the probe.

Outline and pins
----------------

The outline is a rectangle of 2294.84 um by 1765.26 um (4.051 mm2, 1.300:1) with the
long side running west to east. It was fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Ports
     - Pins
     - Neighbour on the chip
   * - west
     - ``cl_valid``, ``cl_data``, ``cl_first``, ``vx_valid``, ``vx_data``,
       ``vx_first``
     - 329
     - sector deserializer, track receiver
   * - east
     - ``res_valid``, ``res_data``
     - 85
     - global-trigger formatter
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 77
     - configuration controller
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 14
     - clock and reset distribution, test controller

Release 1.0's floorplan placed the pins by these edge rules. Since then every pin is
placed from a committed assignment (``flow/top/tof_top.pins``, with the tile's in
``flow/tof_tile.pins``) taken from that layout, which gives each pin's edge, order,
layer, centre and shape, and the floorplan check fails on any pin that differs from it.
Releases 1.1 and 1.2 have the same pins. The flow also writes the order as a view
(``tof_top_pins.txt``). The stream inputs lie on the west edge between 731.2 um and 1042.0 um
from the south corner, the results on the east edge between 834.5 um and 979.0 um, the
register port on the north edge between 860.6 um and 1028.6 um from the west corner, and
the south pins between 1494.2 um and 1793.8 um. Horizontal pins are on Metal3 and
Metal5, vertical pins on Metal2 and Metal4. The pin order file lists every signal pin
with its edge, its order along the edge, its layer and its centre, running south to
north on the west and east edges and west to east on the north and south edges.

Views and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - File
     - Content
   * - GDS
     - ``tof_top.gds``
     - the macro's layout with the tiles' and SRAMs' layouts merged in
   * - LEF abstract
     - ``tof_top.lef``
     - outline, signal pins with antenna data, supply pins, obstructions
   * - Logical netlist
     - ``tof_top.v``
     - routed gate-level Verilog without fill, decap and antenna cells (tie cells
       stay in)
   * - Physical netlist
     - ``tof_top_physical.v``
     - every cell, with the supply connections
   * - Liberty
     - ``tof_top_slow.lib``, ``tof_top_typ.lib``, ``tof_top_fast.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - SPEF
     - ``tof_top.spef``
     - parasitics of the routed macro
   * - SDC
     - ``tof_top_func.sdc``, ``tof_top_shift.sdc``
     - the functional and scan shift constraints as read on the routed layout
   * - Pin order
     - ``tof_top_pins.txt``
     - every signal pin with edge, order, layer and centre

The text views (LEF, Liberty, SDC and pin order) are committed in ``handoff/tof_top/``,
beside the tile's own in ``handoff/tof_tile/``, which are needed only for flat analysis.
The sign-off of each level rebuilds them and requires them to equal the committed
copies. The GDS, both netlists and the SPEF are not committed. ``make handoff-all``
rebuilds them from a clean checkout into ``build/handoff/`` (the tile's into
``build/handoff/tof_tile/``), and ``scripts/view_checksums.py`` prints their SHA-256.
The release notes give those checksums, so a rebuilt view can be checked against the
released one.

Each Liberty view is written in a session of its own with only its corner loaded, with
propagated clocks, from the layout flow's functional constraints (``scan_en`` left free,
``test_mode`` at 0) without port drivers, so the chip's own drivers decide the input
transitions. The SDC views keep the drivers and loads of the constraints, which are
given with the port budgets below.

The kit has one extraction rule set, that of the flow platform. The SPEF is that one
extraction, unscaled, with the cut resistances of the technology LEF (20 ohms for Via1
to Via4). The SG13G2 Process Specification (Rev. 1.2, sections 2.13 and 2.17) gives the
spread of each metal's sheet resistance and plate capacitance on test structures, but
no interconnect corners to extract with, so no scale factor is applied to the delivered
SPEF. The sign-off command times the macro at its own corners, where it scales the
capacitance of the same extraction by 1.12 at the slow corner and by 0.88 at the fast
corner. From release 1.2 the Liberty views are written at those parasitics: the slow
view from the extraction with its capacitance times 1.12, the fast view times 0.88 and
the typical view unscaled, each with the constraints' on-chip variation derates of 5%,
early and late, on both cell and net delays. In release 1.1 all three were written from
the unscaled extraction with cuts of 2 ohms. The SDC views are read on the unscaled
extraction. The release figures below are sign-off's reading.

Supply
------

The macro has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM arrays
(``VDD!`` and ``VDDARRAY!`` of every SRAM are on ``VDD``). Both pins are on TopMetal1
and TopMetal2 only.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Shape
     - Layer
     - Size and place
   * - ring, north and south sides
     - TopMetal2
     - 5 um wide with 2 um spacing, ``VDD`` outside and ``VSS`` inside, at the
       centres given with the feed points below
   * - ring, west and east sides
     - TopMetal1
     - as above
   * - vertical straps
     - TopMetal1
     - 2.2 um wide, 75.6 um pitch for each net, ``VDD`` and ``VSS`` alternating
       37.8 um apart
   * - horizontal straps
     - TopMetal2
     - 2.2 um wide, 75.6 um pitch for each net, alternating as above
   * - short straps between the tile columns
     - TopMetal1
     - one ``VDD`` and one ``VSS`` strap at x = 1643.06 and 1647.62 um, over each
       tile row

Below the mesh, Metal5 straps join the SRAMs' Metal4 supply pins, the tiles' Metal5
straps meet the TopMetal1 straps, and the top's own cells drop from their Metal1 rails
to the TopMetal1 straps through stacked vias. None of these is a pin.

The static IR figure of the release run is taken with the supplies fed at twelve points
on the ring for each net, three on each side, as pads would feed them. ``VDD`` is fed on
its outer ring and ``VSS`` on its inner ring.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Side
     - Layer
     - ``VDD`` feed points (um)
     - ``VSS`` feed points (um)
   * - south
     - TopMetal2
     - y = 16.24, x = 574, 1147, 1721
     - y = 23.24, x = 574, 1147, 1721
   * - north
     - TopMetal2
     - y = 1749.02, x = 574, 1147, 1721
     - y = 1742.02, x = 574, 1147, 1721
   * - west
     - TopMetal1
     - x = 16.24, y = 441, 883, 1324
     - x = 23.24, y = 441, 883, 1324
   * - east
     - TopMetal1
     - x = 2278.16, y = 441, 883, 1324
     - x = 2271.16, y = 441, 883, 1324

The chip may connect to the ring at these points or elsewhere, and to the straps from
above. The macro's static drop limit is 3% per rail from its ring to the cells, shared
between its two levels because their drops add. The top may drop 2% from its ring to
the tile pins and its own cells, and each tile 1% from its own pins. The macro's
static drop in the release run is at most 0.249% (the worse rail), measured from the feed points above,
and the tiles' own drop (0.047% in the tile's run) adds to it. The chip must budget the drop of its own grid up to
the macro's ring separately, within what is left of its limit.

Layers over the macro
---------------------

The LEF closes Metal1 to Metal5 over the macro. Metal1 is closed over the whole area
but for 2 um along each edge. Metal2 to Metal5 are closed the same way, and in the 2 um
band along the edges the LEF keeps the real shapes of the pins and their wires, so the
chip's router can reach every pin. The chip must not route on Metal1 to Metal5 over the
macro.

TopMetal1 and TopMetal2 carry the macro's supply ring and mesh and have no obstruction.
Only the ring and strap shapes of the ``VDD`` and ``VSS`` pins occupy them, so the gaps
between the straps (about 35.6 um between neighbouring straps on each layer) and the
area outside the ring are open. The chip may route its own supply and signals over the
macro on TopMetal1 and TopMetal2 in those gaps, keeping the kit's spacing to the straps.
No via can be dropped from TopMetal1 into the macro, because Metal5 is closed. Note that
the macro's timing was analysed with nothing above Metal5 but its own mesh, so coupling
from chip signals routed over it is not covered by the hand-off views.

Port budgets
------------

Every port budget counts from the mean arrival of the port's clock at the macro's
registers. A chip whose registers are clocked at that time, as they are when its tree
balances against the insertion delay of the Liberty views, can read the budgets from
its own clock edge. Every minimum delay is 0.0 ns. The macro was timed with every
input, clocks and resets included, driven by ``sg13g2_buf_4``, with 10 fF on every
output and a fanout limit of 8. The clock uncertainty is 0.25 ns for setup and
0.05 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - Port group
     - Clock
     - Budget
     - What the chip must meet
   * - ``cl_valid``, ``cl_data``, ``cl_first``
     - ``clk``
     - input 3.3 ns
     - the data reach the pin at most 3.3 ns after the clock edge and change no
       earlier than the edge
   * - ``vx_valid``, ``vx_data``, ``vx_first``
     - ``clk``
     - input 4.5 ns
     - as above, within 4.5 ns
   * - ``res_valid``, ``res_data``
     - ``clk``
     - output 3.7 ns
     - the path from the pin to the chip's capturing register, with its setup, takes
       at most 3.7 ns, and its hold is met with the output changing at the edge
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input 20 ns
     - as for the stream inputs, within 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output 20 ns
     - as for the results, within 20 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - input and output 2.0 ns
     - as above, within 2.0 ns, in both modes
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - input and output 2.0 ns
     - as above, within 2.0 ns, in both modes
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - none at the pin
     - assertion and release need no relation to the clocks. Both are held at 1 in
       shift mode. The macro bounds its own path to the synchronizers by 8.316 ns.
   * - ``scan_en``, ``test_mode``
     - none
     - none at the pin
     - 0 in functional operation, 1 in scan shift. The hand-off constraints hold both
       constant in each mode.

The stream and register ports keep their budgets in shift mode, where they are idle.
Inside the macro the cluster inputs leave 4.77 ns to reach their registers, the vertex
inputs 3.57 ns, and the results leave 4.37 ns from their registers to the pins. These
are the macro's shares of the period after 0.25 ns of setup uncertainty.

Clocks
------

``clk`` runs at 120.24 MHz (8.316 ns), three cycles per bunch crossing, and its crossing
phase is set by the streams, not by the clock. ``cfg_clk`` runs at 20 MHz (50 ns) and
needs no phase relation to ``clk``. Both run at 25 MHz (40 ns) in scan shift. The macro
samples and launches on the rising edge of each clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 30 32

   * - Pin
     - Side
     - Layer
     - Centre
     - Pin capacitance (slow, typical, fast)
   * - ``clk``
     - south
     - Metal4
     - x = 1644.0 um
     - 71.9, 67.0, 62.4 fF
   * - ``cfg_clk``
     - north
     - Metal2
     - x = 934.56 um
     - 14.6, 14.4, 14.4 fF

The chip balances its clock tree against the insertion delay in the Liberty views. The
views give the earliest and latest path from each clock pin to the macro's registers as
a table over the input transition. At 0.0966 ns of input transition, the earlier and
later of the rise and fall arcs (``scripts/view_figures.py``), release 1.2's read:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow (min, max)
     - Typical (min, max)
     - Fast (min, max)
   * - ``clk``
     - 0.98, 1.83 ns
     - 0.63, 1.15 ns
     - 0.43, 0.77 ns
   * - ``cfg_clk``
     - 0.78, 0.84 ns
     - 0.51, 0.53 ns
     - 0.34, 0.36 ns

Release 1.1's slow view gave 0.87 and 1.71 ns for ``clk``, read the same way. Release
1.2's views add sign-off's 12% of wire capacitance at the slow corner and the clock
gates' branches.

The spread of ``clk`` is mostly deliberate. The tree reaches the four tile clock pins
about 1 ns early, by the latency of the tile's own tree, and reaches the SRAMs ahead of
the flops of their lane strips, because the SRAM inputs need about 1.05 ns of hold at
the slow corner. The routed top of release 1.2's release run gives these figures at the
slow corner, with the early and late derates applied:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release layout
   * - ``clk`` network latency from the pin, earliest and latest
     - 0.36 ns (a tile clock pin) to 2.02 ns (a flop of lane 1's memory logic)
   * - ``clk`` arrival at the tile clock pins, latest
     - 0.970 to 0.978 ns
   * - SRAM clock lead over the lane strip's mean arrival
     - 0.720 ns in lane 0 and 0.736 ns in lane 1, the same for bank and table
   * - ``cfg_clk`` network latency, earliest and latest
     - 0.30 ns to 0.87 ns

These are figures of the layout of the release run and move with any new layout.

Resets and the register port
----------------------------

Both resets are active low. They are asserted asynchronously and released synchronously
inside the macro, so they need no timing relation to the clocks. A clock need not run
while its reset is asserted, but it must run for the release. The core leaves reset at
the second ``clk`` edge after ``rst_n`` rises, through three voted synchronizers, and
the register port at the second ``cfg_clk`` edge after ``cfg_rst_n`` rises.

At power-up both resets are asserted and can be released in either order. The register
port accepts requests once both domains are out of reset, and a request raised earlier
simply waits. A configuration reset alone clears only the register port's handshake. A
core reset alone returns the registers to their reset values, forgets the table staging
and unframes the streams, but keeps the table contents.

The register port uses a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, the macro performs
the access and raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the host drops
``reg_req`` and the macro drops ``reg_ack``. A write has taken effect in the core before
``reg_ack`` rises. The interface document gives the exact acceptance rule and the
behaviour of an access around a core reset.

A register access, from raising ``reg_req`` to the port being ready for the next one,
takes up to about ten ``cfg_clk`` cycles (500 ns), an estimate from the handshake's
synchronizers. Loading all 512 entries of both tables with four accesses each
therefore takes about 2 ms.

Software after reset
--------------------

After power-up, or after any core reset, software programs the macro through the
register port in this order:

1. Read ID to check the port. It reads 0x544F4612, for two photon lanes.
2. Load each lane's geometry table. For each entry write TBL_SEL (lane), TBL_ADDR
   (cell), TBL_DATA0 and TBL_DATA1 (the table word), then write 1 to TBL_CMD. The
   staging registers keep their values, so consecutive entries of one lane need only
   TBL_ADDR and the data again. A read back (TBL_CMD = 4, then TBL_RDATA0 and
   TBL_RDATA1) can verify an entry. After a core reset alone the tables are still
   loaded and this step can be skipped, but all four staging registers must be written
   before the next table command.
3. Write WEIGHTS, THR_CHI2, THR_DT and OFFSET. D is the delay of the vertex stream
   behind the cluster stream in whole crossings, counted from cluster phase 0 to the
   vertex phase 0 that follows it 0 to 2 cycles later. It must lie within 5 to 160.
4. Read STATUS. Bits 4 and 5 show a rejected OFFSET value or table command. Write
   0xFF to clear it.
5. Write 3 to CTRL to set the run and scrub enables, or 7 to set the delayed veto as
   well (from release 1.1).

The streams may run at any time. Crossings are buffered only while the run enable is
set, and results are valid once the paired crossings have been buffered. During the run
software watches STATUS, ERR_CORR and ERR_UNCORR, and clears them by writing.

Scan and test
-------------

The macro has five scan chains with their own ports on the south edge. Chains 0 to 3
(``scan_in[3:0]``, ``scan_out[3:0]``) are on ``clk`` and chain 4 on ``cfg_clk``, so no
chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``clk``
     - 2,832 or 2,833 each: 922 or 923 of the top's flops, picked by location, then
       the 1,910 flops of tile t
   * - 4
     - ``cfg_clk``
     - 88, the register port's flops

The three copies of CTRL[2] are on the chains from release 1.2 on. The spare flops are
in no chain.

During shift ``scan_en`` and ``test_mode`` are 1, both resets are held high and both
clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so that the tester
controls the resets from the pins, and enables every clock gate, as ``scan_en`` does. In functional
operation ``scan_en`` and ``test_mode`` are tied to 0, and ``scan_out`` is then
undefined, because the last flop of a chain has no reset.

The SRAMs' BIST ports are tied off inside the macro. The tables can be tested from the
register port with raw writes and read backs, and the SECDED counters report errors in
the banks and tables during operation.

Engineering changes and spare cells
-----------------------------------

A change after release is made on the routed database of its level, while the layout
scripts stay frozen and make can always rebuild the released layout. Each change has a
folder ``eco/NAME`` and a sign-off configuration ``signoff/eco/NAME.toml``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``settings.mk``
     - the level (``ECO_LEVEL``, ``tile`` or ``top``), the kind (``ECO_KIND``,
       ``metal-only`` or ``cells``), optionally the macros and design file that the
       changed RTL is built with (``ECO_SYNTH_DEFINES``, ``ECO_DESIGN``) and the
       groups that its sign-off runs (``ECO_SIGNOFF_FLAGS``)
   * - ``edits.tcl``
     - the netlist edits on the database, written from the new synthesis, because no
       tool derives them. Each spare is named with its cell and place (``eco_spare``),
       and each base connection that the change reads or cuts is checked
       (``eco_expect``) before it is used.
   * - ``change.patch``
     - optional, a change to ``rtl/``, ``tb/`` and ``tests/`` applied to a copy in
       ``build/eco/NAME/src``

``make eco ECO=NAME`` synthesizes the changed RTL, copies the level's routed database,
applies the edits and routes the touched nets again by incremental global and detailed
routing. A metal-only change reconnects spare cells and leaves every cell where it was. A
change of kind ``cells`` places its new cells among the locked ones and fills the rows
again. The level's own final stage and GDS merge then write ``build/eco/NAME/final.*``,
and ``make eco-signoff ECO=NAME`` runs the sign-off command on them, whose ``[frozen]``
table compares the result with the released DEF.

Release 1.1 was the change ``eco/delayed_veto`` on release 1.0's top, which used 14 of
the top's 216 spares (``runs/release_1_1_change.rst``). Release 1.2 builds the veto in
its netlist, so every spare of both levels is free again. The stage is drilled on each
release build by ``eco/spare_pair``, which puts two spare inverters of a spine group in
series in front of one data input of the register map. ``make signoff`` builds the drill
on the routed top and signs it off on the frozen layout, equivalence, routing, antennas,
timing and the bench, and a copy with one of its spares moved by a site must fail the
frozen check. The drill is not part of any release.

Both levels carry spare gates and scan flops for metal-only changes, added after
placement and before the clock tree, at about 1.5% of each level's synthesized cells.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Cell (kind)
     - Tile group
     - Top group
   * - ``sg13g2_inv_2`` (``inv``)
     - 2
     - 2
   * - ``sg13g2_nand2_1`` (``nand2``)
     - 2
     - 2
   * - ``sg13g2_nor2_1`` (``nor2``)
     - 2
     - 1
   * - ``sg13g2_a21oi_1`` (``aoi21``)
     - 1
     - 1
   * - ``sg13g2_o21ai_1`` (``oai21``)
     - 1
     - 1
   * - ``sg13g2_xor2_1`` (``xor2``)
     - 1
     - 1
   * - ``sg13g2_mux2_1`` (``mux2``)
     - 1
     - 1
   * - ``sg13g2_buf_2`` (``buf``)
     - 1
     - 1
   * - ``sg13g2_sdfrbp_1`` (``sdff``)
     - 1
     - 2
   * - Groups
     - 16, on a 4 x 4 grid over the tile
     - 18, over the lane strips, the input section, the spine and the channel
   * - Spare cells
     - 192 in each tile
     - 216
   * - Tie cells (``sg13g2_tielo``)
     - 64 in each tile
     - 72

Spare cells are named ``spare_<kind>_<index>``, their tie cells
``spare_tielo_<index>`` and the tie nets ``spare_tie_<index>``. Every input is tied low
through a tie cell of its own group, at most eight inputs to a tie cell, and every output
is left open. The flops' clock pins are on ``clk``, so a change that uses one needs no
new clock branch. Their reset and scan pins are tied low, so they hold 0, and they are
in no scan chain.
The gates and tie cells are protected from repair and resizing in the flow.

A spare that a change uses drives its net, and every other spare keeps its inputs on its
tie net. The floorplan check holds both, taking the used spares from the change's
``edits.tcl``. On the released top every spare is tied.

What the chip provides
----------------------

The macro is delivered without some things that only the chip can do.

* Metal fill. The macro carries no metal fill on any layer, and the density rules of
  Metal1 to TopMetal2 were not checked on the macro alone (the sign-off reports density
  as not checked at the top). The chip's fill must bring every layer over the macro to
  the kit's density, keeping the kit's spacing to the macro's shapes. The hand-off views
  were timed without fill, so the coupling that fill adds is not in them.
* Supply. The pads or bumps and the chip's grid up to the macro's ring, within what is
  left of the 3% drop limit (see Supply).
* Clocks. A tree to ``clk`` and ``cfg_clk`` balanced against the insertion delay of the
  Liberty views, and the ports' drivers and loads within the budgets above.
* Antennas on the chip's nets to the macro's pins, from the antenna data in the LEF.
* Test. A controller for ``scan_en``, ``test_mode`` and the five chains, and the
  patterns. The project flushes the chains but generates no ATPG patterns.

Release figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Worst setup slack at the slow corner, 8.316 ns period (ns)
     - +1.175 (tile +0.373)
     - +1.002 (tile +0.373)
   * - Worst hold slack at the fast corner (ns)
     - +0.066 (tile +0.057)
     - +0.081 (tile +0.057)
   * - Static IR drop per rail, from the ring feed points
     - 0.248% (tile 0.047%)
     - 0.249% (tile 0.047%)
   * - Power, sustained workload
     - 44.86 mW (tiles 25.41 mW)
     - 49.28 mW
   * - Cells
     - 86,138 placed without fill (tile 17,422 each, top 16,450)
     - 91,571 (top 21,883)
   * - Commit
     - 84090d4
     - 45112ba

The figures come from each release's release run, which is recorded in ``runs/`` with
its commit.

Known weaknesses and open items
-------------------------------

* A double error in a bank word cannot be made through the ports, because the datapath
  writes every bank word with a fresh code. The testbench reaches the double-error
  detection by injecting errors into the SRAM model arrays. On silicon it shows only as
  ERR_UNCORR counts.
* The parasitics come from one extraction. The kit has one rule set and no interconnect
  corners, so the delivered SPEF is that extraction, and the Liberty views take sign-off's
  scale of its capacitance (1.12 slow, 0.88 fast), not corners of their own.
* ``N_LANES`` is 2, so the result is 84 bits wide and the macro holds four SRAMs. The
  requirements ask for 120 bits and six SRAMs.
* The register access time of about 500 ns is an estimate from the handshake's
  synchronizers and has not been measured.
* The testbench sees a CTRL[2] write only between ``reg_req`` and ``reg_ack``. The unit
  test ``make unit-veto-timing`` checks the take-effect cycle C+2 inside the macro, on
  the RTL only.
* The clock gates of release 1.2 open on ``scan_en`` or ``test_mode``, so a scan test
  captures their registers every cycle and does not test the gates' enables. The bench
  cannot see the bank gate's enable inverted, because the bank code in the cycle before
  a write equals the one written; a proof of the gated netlist against the ungated one
  does (row W8 of the design review). Sign-off's comparison of the netlist with the RTL
  rests on random cycles for 11 bits of ``bank_din``.
* The layout tool's antenna check passes some nets into the tiles that OpenROAD's, which
  sign-off runs, fails. The flow runs OpenROAD's check on the routed top and puts a
  diode at each pin it names.
* The ``clk`` insertion delay of the views grew against release 1.1 (see Clocks), so a
  chip that balanced its tree against release 1.1's views must balance it again.
