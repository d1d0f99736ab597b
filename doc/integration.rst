Amboseli-TOF integration notes
==============================

Amboseli-TOF (``tof_top``) is delivered as a hard macro for the sector's Level-1 trigger
ASIC in IHP SG13G2. It takes the cluster stream from the sector deserializer and the
vertex stream from the track receiver at its west edge, sends one result per bunch
crossing to the global-trigger formatter from its east edge, and is configured through
a register port on its north edge. It has one supply pair, two clocks and two resets.
Its ports and registers are specified in the Amboseli-TOF interface document, and its
timing budgets in the specification.

Outline and pins
----------------

The outline is a rectangle of 2294.84 um by 1765.26 um (4.051 mm2, 1.300:1) with the
long side running west to east. It was fixed at RTL freeze, and the LEF of the
hand-off is the reference for it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Neighbour on the chip
   * - west
     - ``cl_valid``, ``cl_data``, ``cl_first``, ``vx_valid``, ``vx_data``,
       ``vx_first`` (329 pins)
     - sector deserializer, track receiver
   * - east
     - ``res_valid``, ``res_data`` (85 pins)
     - global-trigger formatter
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata`` (77 pins)
     - configuration controller
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (14 pins)
     - clock and reset distribution, test controller

The pin order is not kept by hand. The floorplan script places the pins from the rules
above, and the flow writes the resulting order as one of the hand-off views. The
stream inputs sit on the west edge between about 0.73 mm and 1.04 mm from the south
corner, the results on the east edge between about 0.86 mm and 0.97 mm, and the
register port on the north edge between about 0.86 mm and 1.03 mm from the west
corner. ``clk`` is on the south edge 1644.0 um from the west corner, on Metal4, with
the other south pins within 150 um of it. Horizontal pins are on Metal3 and Metal5 and
vertical pins on Metal2 and Metal4.

The macro uses Metal1 to Metal5 for its signals and TopMetal1 and TopMetal2 for its
power mesh, so chip signals must be routed around it.

Supply
------

The macro has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM arrays
(``VDD!`` and ``VDDARRAY!`` of every SRAM are on ``VDD``). Its supply pins are the ring
of TopMetal1 and TopMetal2, 5 um wide with 2 um spacing, and the mesh of vertical
TopMetal1 and horizontal TopMetal2 straps, 2.2 um wide at a 75.6 um pitch. The chip's
grid connects to them from above or at the ring. The macro keeps its static drop
within 3% per rail from its pins, so the chip must budget the drop of its own grid up
to those pins separately. The macro's current at the sustained workload comes from the power
analysis recorded in ``runs/``.

Clocks and resets
-----------------

``clk`` runs at 120.24 MHz (8.316 ns), three cycles per bunch crossing, and its
crossing phase is set by the streams, not by the clock. ``cfg_clk`` runs at 20 MHz
(50 ns) and needs no phase relation to ``clk``. Both run at 25 MHz (40 ns) in scan
shift. The macro's Liberty views give the clock latency of each clock pin, and the
chip's clock tree balances against it.

Both resets are active low. They are asserted asynchronously and released synchronously
inside the macro, so they need no timing relation to the clocks. A clock need not run
while its reset is asserted, but it must run for the release. The core leaves reset at
the second ``clk`` edge after ``rst_n`` rises, through three voted synchronizers, and
the register port at the second ``cfg_clk`` edge after ``cfg_rst_n`` rises.

At power-up both resets are asserted and can be released in either order. The register
port accepts requests once both domains are out of reset, and a request raised earlier
simply waits. A configuration reset alone clears only the register port's handshake.
A core reset alone returns the registers to their reset values, forgets the table
staging and unframes the streams, but keeps the table contents.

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
5. Write 3 to CTRL to set the run and scrub enables.

The streams may run at any time. Crossings are buffered only while the run enable is
set, and results are valid once the paired crossings have been buffered. During the run
software watches STATUS, ERR_CORR and ERR_UNCORR, and clears them by writing.

A register access, from raising ``reg_req`` to the port being ready for the next one,
takes up to about ten ``cfg_clk`` cycles (500 ns), an estimate from the handshake's
synchronizers. Loading all 512 entries of both tables with four accesses each
therefore takes about 2 ms.

Scan and test
-------------

The macro has five scan chains with their own ports on the south edge. Chains 0 to 3
(``scan_in[3:0]``, ``scan_out[3:0]``) are on ``clk`` and chain 4 on ``cfg_clk``, so no
chain mixes clocks. During shift ``scan_en`` and ``test_mode`` are 1, both resets are
held high and both clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers,
so that the tester controls the resets from the pins, and enables every clock gate. In
functional operation ``scan_en`` and ``test_mode`` are tied to 0, and ``scan_out`` is
then undefined. Each of chains 0 to 3 holds 921 or 922 of the top's flops and the
1,910 flops of one tile, and chain 4 holds 88 flops.

The SRAMs' BIST ports are tied off inside the macro. The tables can be tested from the
register port with raw writes and read backs, and the SECDED counters report errors in
the banks and tables during operation.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the macro's layout, with the tiles and SRAMs merged in
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - timing views at the slow (1.08 V, 125 C) and fast corners
   * - Netlist
     - the routed gate-level Verilog netlist
   * - SPEF
     - extracted parasitics of the routed macro
   * - SDC
     - the constraints of the functional and scan shift modes
   * - Pin order
     - the pin order written by the flow

The Makefile builds the views from a clean checkout and the installed tools, and
none of them is kept in the repository. ``make top-routed`` writes the routed top's
GDS, netlist, DEF and SPEF under ``build/tof_top/``. The top's LEF and Liberty views
are not built yet. The tile's views, which the top reads, come from ``make handoff``
under ``build/tof_tile/handoff/``.
