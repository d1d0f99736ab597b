Release 1.2 recovery plan
=========================

Release 1.1's top grows from 12,313 synthesized cells to 21,883 placed ones while its
worst setup slack is +1.0 ns, and the macro takes 49.28 mW on the sustained workload.
This record accounts for the placed cells and the power by cause, before any change,
and sets out the fixes of release 1.2 with the saving that we expect of each.

The figures come from release 1.1's release run (commit 45112ba): its routed top,
the stage databases of its base, and the power table of its sign-off run. The cells
were traced by ``make top-causes`` (``scripts/cell_causes.py`` and
``flow/top/causes.tcl``) and the power grouped by ``scripts/power_groups.py``. The
expected savings come from trial layouts of the top made while the plan was written,
judged at global routing and, for the last one, routed.

Placed cells by cause
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Kind
     - Cells
     - Cause
   * - Repair buffers
     - 5,335
     - Timing-driven global placement. Its two rounds of repair buffer every net that
       breaks a limit of slew, load, fanout or length at the overflow of that round,
       and the buffers stay. The explicit setup repair of the stage found nothing to do.
   * - Repair buffers
     - 478
     - Hold repair after the clock tree (241) and on the global routes (237), mostly on
       the short paths into the SRAMs, whose inputs need about 1.05 ns of hold.
   * - Repair buffers
     - 570
     - Fanout (241), setup (142), length (112), slew (65) and capacitance (10).
   * - Antenna diodes
     - 953
     - One at each tile input and at each gate that a tile output drives, put in before
       global routing. None clears a violation: the stricter antenna deck showed no
       marker with them or without them in release 1.0's closure runs.
   * - Antenna diodes
     - 33
     - Antenna repair after global and detailed routing, each at a net that broke the
       ratio.
   * - Tie cells
     - 826
     - One tie cell for each constant input of an SRAM (its BIST port and the delay
       pins), 207 per SRAM, placed beside the pin.
   * - Tie cells
     - 2
     - One high tie for the 2,250 reset pins of the flops without a reset, which
       placement buffered through 480 of the buffers above, and one low tie.
   * - Scan enable tree
     - 546
     - 3,777 scan-enable pins under the kit's fanout limit of 8 need at least 473, 60, 8
       and 1 buffers, 542 in all. The tree gives each lane strip a branch of its own,
       which costs four more. It stays.

The 6,383 repair buffers sit on these nets:

.. list-table::
   :header-rows: 1
   :widths: 50 16

   * - Nets
     - Buffers
   * - Between top-level logic (internal)
     - 3,307
   * - From flops to the tiles (broadcast)
     - 740
   * - Into the SRAMs
     - 678
   * - Constant reset pins of flops without reset
     - 486
   * - Out of the SRAMs
     - 426
   * - Reset tree
     - 311
   * - Ports
     - 275
   * - From the tiles (gather)
     - 160

5,555 of them sit on nets with eight loads or fewer, so the fanout limit explains few.
2,549 buffer nets that span 600 um or more, and 2,597 nets of 100 to 600 um. With all
repair buffers taken out again, 4,073 of them serve a driver that still has 2 ns or more
of setup slack, and 1,367 one whose slack falls below zero. Among the buffers of
timing-driven placement those counts are 3,140 and 1,308. So about three quarters of the
repair buffers were put in for limits of slew, length or load that the placement's
early rounds saw, not for timing.

The repair steps of the layout tool also buffer long nets and slow edges against
crosstalk, which sign-off does not judge. The tool's own setting for a sign-off by
Liberty tables, described in ``tools/``, turns that off.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Tiles (four)
     - 4
     - 25.41
     - 
     - 25.41
   * - Registers
     - 3,774
     - 15.23
     - 0.19
     - 15.42
   * - Clock network
     - 679
     - 2.65
     - 3.55
     - 6.20
   * - Repair buffers
     - 6,383
     - 0.18
     - 0.86
     - 1.04
   * - SRAMs
     - 4
     - 0.73
     - 0.00
     - 0.74
   * - Combinational logic
     - 8,014
     - 0.09
     - 0.15
     - 0.25
   * - Spare cells
     - 288
     - 0.18
     - 0.00
     - 0.18
   * - Port buffers
     - 385
     - 0.01
     - 0.03
     - 0.04
   * - Macro
     - 
     - 
     - 
     - 49.28

The register power is the flops' clock pins: a flop clocked every cycle takes 4.4 to
5.6 uW whatever its data does, and one behind a shut clock gate 0.7 to 2 uW. 1,126 of the
top's flops are enabled registers that synthesis builds as a flop with a multiplexer
that holds its value, clocked every cycle. They take 5.1 mW, these groups 4.26 mW of it:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Registers
     - Flops
     - mW
     - Loads
   * - ``u_xing_ctrl.written``
     - 256
     - 1.13
     - one flag in a phase-2 cycle, at most one cycle in three
   * - ``u_lane_mem.bank_din`` (two lanes)
     - 128
     - 0.65
     - on a bank write, at most one cycle in three
   * - ``u_reduce.gather_*``
     - 210
     - 0.99
     - on the first partial result of a crossing, one cycle in three
   * - ``u_lane_mem.table_din`` (two lanes)
     - 128
     - 0.58
     - on a table write or a scrub write-back, seldom
   * - ``u_reg_file`` read-back and read data
     - 96
     - 0.49
     - on a register access, seldom
   * - ``u_out_stage.res_data``
     - 84
     - 0.42
     - on each result, one cycle in three
   * - the rest (bridge, addresses, ready flags, side word)
     - 224
     - 0.85
     - 

The 540 flops of the register map's three copies (2.58 mW) reload the voted value every
cycle so that an upset in one copy is corrected at the next edge, and stay as they are.
The SRAMs are enabled only in cycles that read or write them already (``bank_men``,
``table_men``), so memory enables offer nothing. The tiles are clock-gated inside
(release 1.0) and stay as released.

Fixes
-----

Each fix was tried on the top's layout in the order below, with the veto in the base.
The trials were judged at global routing, and the last one routed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - Fix
     - Change
     - Expected saving
     - Trial
   * - 1
     - Timing-driven global placement leaves the netlist alone; repair on the legal
       placement adds what the limits and timing still need.
     - about 3,200 cells, 0.5 mW
     - 19,479 cells at global routing (21,850 in release 1.1), setup +1.19 ns
   * - 2
     - Repair aims at a sign-off by Liberty tables, so it no longer buffers against
       crosstalk.
     - about 800 cells
     - 17,738 with fix 3, setup +1.29 ns, fast hold +0.05 ns
   * - 3
     - No diodes at the tile ports. Antenna repair after global and detailed routing
       puts diodes only where a net breaks the ratio, and the stricter antenna deck
       judges the GDS.
     - 900 cells
     - 54 diodes after routing, none at a tile port by placement
   * - 4
     - Tie cells of the SRAMs' constant pins shared, up to eight pins in a 40 um bin,
       after the last repair, which would split them again.
     - about 650 cells
     - 826 SRAM ties became 168; 17,080 cells at global routing. All ties went from 828
       to 467, because the reset pins of the flops without a reset now take about 226
       ties of their own in place of release 1.1's one tie and 480 buffers
   * - 5
     - ``test_mode``, which ``buffer_ports`` leaves out because of its case analysis,
       gets its port buffer by hand, since placement no longer puts one there.
     - none
     - final checks pass
   * - 6
     - The delayed veto is synthesized in the base: three scan flops on the chains,
       reset and voted as the map's copies. The 14 spares of release 1.1 are spares
       again.
     - 
     - 3,777 registers
   * - 7
     - Clock gates, instantiated in the RTL like the design's others, on the enabled
       registers of the table above but ``res_data``, whose outputs go to the east pins
       and whose clock would then reach it later than the other registers on port
       paths. The flags of ``written`` are gated eight at a time.
     - 2.5 to 3 mW, and the holding multiplexers of the gated flops
     - RTL in review
   * - 8
     - The slow and fast Liberty of both levels from the parasitics scaled as sign-off
       scales them (capacitance times 1.12 and 0.88); the SPEF stays unscaled.
     - 
     - the tile's slow clock-to-output grows by about 0.04 ns

The routed trial of fixes 1 to 6 has 17,307 placed cells, setup +1.133 ns at the slow
corner and hold +0.053 ns at the fast one by the flow's own timing, so the recovery
spends no setup slack at the top (release 1.1: +1.187 and +0.069 ns by the same timing).
Fix 7 removes the multiplexers that hold the gated registers, which takes the count
further below the bound of 17,500.

Two kinds grow with fix 1, and the table above does not show them. Synthesis's own 473
buffers stay in the netlist, where timing-driven placement used to take them out and
build its own, so logic grows by about 500 cells. And ``buffer_ports`` gives 330 inputs
a buffer in place of 262, because in release 1.1 placement's repair had already put a
single buffer behind 69 input ports, which the table counts as repair buffers.

Not attempted: moving the top's logic along the data flow. The buffers that remain after
fixes 1 and 2 sit mostly on nets of 300 um and more between the lane strips, the
spine and the tiles, whose places the floorplan fixes. The repair margins (setup 0.05 ns,
hold 0.05 ns) stay, since hold at the fast corner is the narrowest figure of both levels.

Risks for review
----------------

Each of these is for the review to test with a failing case:

* A path that a removed buffer kept fast enough, now slow at sign-off's slow corner,
  whose capacitance is 12% above the extraction that the flow times.
* Hold at the fast corner with fewer buffers, and with the clock gates' later branches.
* Antenna ratios on the tile-port nets without their diodes, which the tile's abstract
  does not describe to the router.
* Scan shift through the gated registers, whose gates open on ``test_enable``.
* The workload's activity: gates that open more often than the table above says.
* The equivalence target: the netlist against the RTL with the veto and the gates in,
  and the register names that sign-off pairs.
