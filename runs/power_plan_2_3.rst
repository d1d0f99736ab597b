Power plan of release 2.3
=========================

Release 2.2 draws 58.94 mW on the sustained workload against 59.01 mW allowed. Release 2.3
is the same macro at 56.0 mW or less, with the same function, outline, pins and timing
views' budgets. This plan reads where release 2.2's power goes, from sign-off's own power
reports, and proposes the changes that follow from it.

What was run
------------

- Run ``r22``: ``make -j3 signoff SIGNOFF_FLAGS=--release`` of commit f188a4c (release 2.2,
  commit 092445c, with records only added) on this machine, from an empty build folder.
  SIGNOFF PASS for the tile and the top, power 7.3986 mW a tile and 58.935 mW for the
  macro, 128.14 mW at the self-test's activity, the figures of release 2.2's release
  run. Its folders are ``build/signoff_tile_full`` and ``build/signoff_top_full``.
- ``scripts/power_groups.py`` and ``scripts/power_regions.py`` on those folders. The
  second splits the top's own cells by unit, by their names, and the cells that synthesis
  and the router named by the part of the floorplan that holds them.
- ``make top-power-estimates`` on the same build: the flow's own estimate of the top's
  cells at placement, after the clock trees, after global routing and after routing,
  at the typical corner, with each pin's activity taken from run r22's activity file
  (``flow/top/power.tcl``).
- Trial P1 in a separate checkout (see below), with ``signoff run --only power`` at both
  levels. It was run before the review of this plan, so it is a measurement of the
  proposals, not one of the trials that the review gates.

Where the power goes
--------------------

The macro's 58.94 mW is 29.59 mW in the four tiles (the tile's own run, 7.40 mW each),
5.43 mW in the six SRAMs (0.64 mW from their Liberty and 4.80 mW of access power from
the configuration) and 23.91 mW in the top's own 22,093 placed cells.

.. list-table:: Top cells by kind, run r22
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Registers
     - 4,864
     - 14.29
     - 0.35
     - 14.64
   * - Clock network (buffers and gates)
     - 1,003
     - 3.66
     - 3.88
     - 7.54
   * - Logic and buffers
     - 15,240
     - 0.41
     - 1.10
     - 1.51
   * - Spare cells
     - 336
     - 0.21
     - 0.00
     - 0.21

Leakage is 7 uW in all. The registers are the top's power. A register whose clock runs
every cycle draws 4.8 to 5.8 uW on this workload, whatever its data do, while a gated one
that loads now and then draws 0.45 to 2 uW. The workload keeps the datapath idle most of
the time: ``cl_first``, ``vx_first``, ``pr_valid`` and ``res_valid`` are high in 5.1% of
the cycles, ``vx_valid`` in 15%, and the widest buses toggle little (the 201 broadcast
pins of a tile 0.022 times a cycle on average, the 99 partial-result pins 0.023).

.. list-table:: Top cells by unit, run r22
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
   * - Clock network
     - 1,003
     - 7.54
   * - Lane strips (``lane_mem``)
     - 1,882
     - 3.62
   * - Register port (``reg_bridge``, ``reg_file``)
     - 855
     - 3.28
   * - Input section (``in_stage``, ``merge``)
     - 675
     - 2.16
   * - Reduction (``reduce``)
     - 807
     - 2.13
   * - Schedule (``xing_ctrl``)
     - 638
     - 2.05
   * - Output stage
     - 121
     - 0.61
   * - Broadcast register
     - 223
     - 0.41
   * - Self-test controller
     - 71
     - 0.35
   * - Unnamed cells in the west column
     -
     - 1.22
   * - Unnamed cells on the spine and in the channel
     -
     - 0.50

The tile's 7.40 mW is 2.87 mW in the evaluators, 1.99 mW in its clock network, 1.04 mW
in ``tile_best`` and 0.28 mW in its input registers, the rest in logic and repair
buffers. The evaluators are already gated stage by stage.

The register groups that are clocked every cycle, with their power in run r22:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - mW
     - Loaded when
   * - ``reg_file`` copies
     - 615
     - 2.97
     - every cycle, by design
   * - ``lane_mem`` ``table_q`` and ``bank_q``
     - 384
     - 2.02
     - after a read (about 7% and 5% of cycles)
   * - ``in_stage`` words
     - 271
     - 1.54
     - a word arrives
   * - ``reduce`` side pipe, best and result
     - 391
     - 1.91
     - a crossing passes (5%)
   * - ``xing_ctrl`` read tags and side entries
     - 242
     - 1.21
     - a read (one cycle in three) or a crossing (5%)
   * - ``out_stage`` ``res_data``
     - 120
     - 0.61
     - a result (5%)
   * - ``tile_best`` running best and outputs, a tile
     - 198
     - 1.00
     - slots 0 to 2 of a crossing (5% each)

Flow estimates against sign-off
-------------------------------

.. list-table:: Top cells without tiles and SRAM access power (mW)
   :header-rows: 1

   * - Stage
     - Sequential
     - Clock
     - Logic
     - Total
   * - Placement
     - 8.24
     - 0.24
     - 1.39
     - 10.5
   * - Clock trees
     - 8.21
     - 7.67
     - 1.40
     - 17.9
   * - Global route
     - 8.19
     - 7.90
     - 1.41
     - 18.2
   * - Routed
     - 8.23
     - 7.62
     - 1.52
     - 18.0
   * - Sign-off, run r22
     - 14.89
     - 7.54
     - 1.47
     - 24.54

The clock network and the logic agree with sign-off within 1% and 4% once the trees are
built. The registers do not: the layout tool's power report gives a flop 2.85 uW where
sign-off gives 5.03 uW (``u_reg_file.copy[0][76]``). The same script on the routed DEF
in OpenROAD, with the same activity and parasitics, gives 14.8 mW for the registers and
24.6 mW in all, within 0.3% of sign-off. The difference is therefore the layout tool's
internal power of sequential cells, not the activity, the parasitics or the corner. A
change is judged at placement by the registers it stops clocking, and its figure is
taken from sign-off's power check. The OpenROAD run took 20 minutes, too long for each
trial, and was not made part of the flow.

Proposed changes
----------------

Every change gates a group of registers that is clocked every cycle behind an
``sg13g2_slgcp_1`` gate whose enable is the condition under which the group's value is
read. Outputs stay the same cycle for cycle. Costs in cells are the gates less the
enable multiplexers they remove.

.. list-table::
   :header-rows: 1
   :widths: 6 30 16 24 24

   * - Row
     - Change and cause
     - Saving (estimate)
     - Cost
     - Risk
   * - PW1
     - ``lane_mem``: ``bank_q`` and ``table_q`` load only in the cycle after a read of
       their SRAM. The macro's output changes only on a read, so the register holds the
       same value as before at every edge. 384 flops at 5.3 uW.
     - 1.8 mW
     - 6 gates, 6 flops; none on a critical path
     - Hold from the SRAM output to a later clock; the table's enables are unknown in a
       four-state run where the table was never loaded
   * - PW2
     - ``reduce``: each stage of the side pipe loads when the entry moving in is valid.
       135 flops at 4.9 uW.
     - 0.6 mW
     - 9 gates
     - Capture check must see 9 more enables
   * - PW3
     - ``reduce``: the best-of-four registers load with ``gather_valid`` and the result
       word with ``best_valid``. 256 flops at 5.0 uW, read only when their valid is set.
     - 1.2 mW
     - 2 gates
     - None found
   * - PW4
     - ``xing_ctrl``: read tags load a stage when a read moves into it, side entry
       fields when an entry does. 242 flops at 5.0 uW.
     - 0.9 mW
     - 14 gates
     - Reset values kept: the gates are open while the reset is held
   * - PW5
     - ``tile_best``: the running best is clocked in slots 0 and 1, the output flops in
       slot 2. 198 flops a tile at 5.0 uW; slot tags come every crossing, with or without
       vertices.
     - 0.8 mW a tile, 3.2 mW in all
     - 6 gates a tile
     - The tile is hardened again; its cell count is close to its bound

Rejected:

- The ``reg_file`` copies (2.97 mW) load the voted value every cycle so that an upset is
  corrected at the next edge (specification, section Radiation tolerance). Gating them
  would weaken that, so they stay.
- The input registers of ``in_stage`` (1.54 mW) and ``res_data`` (0.61 mW) are the port
  registers, timed against the input and output budgets from the mean clock arrival. A
  gate puts their clock later than the others', and the top's input hold has 0.079 ns.
- SRAM accesses are already made only when needed (a bank write in phase 2 of a whole
  crossing, a read for a written one, table lookups for valid clusters), so the SRAMs'
  power stays.
- The broadcast register is gated already, and its bus toggles 2.2% a cycle.

Trial P1
--------

All five rows, in a separate checkout, through the flow to the routed layouts, then
``signoff run --only power`` at both levels. The project bench passes on the RTL (16
tests), and the unit benches of the new gates pass and fail on each patched enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run r22)
     - Trial P1
   * - Tile power
     - 7.399 mW
     - 6.532 mW
   * - Top cells
     - 23.91 mW
     - 17.83 mW
   * - Macro (tiles, SRAMs at 5.434 mW, top cells)
     - 58.94 mW
     - 49.39 mW
   * - Tile placed cells
     - 26,092
     - 26,302 (bound 26,306)
   * - Top placed cells
     - 22,093
     - 22,535 (bound 22,704)
   * - Flow's slow setup, tile / top
     - +0.346 / +0.597 ns
     - +0.260 / +0.795 ns

The saving is larger than the estimates because the gated registers also take their
clock pins off the trees' leaves (clock network 7.54 to 6.17 mW) and the tile's running
best drew more than its flop count suggested (``tile_best`` 1.04 to 0.17 mW). The tile's
placed cells rose by 210 to 4 under the bound, with 184 fewer synthesized cells, so the
tile's repair and hold buffers are the next thing to read.

Not checked here: the SRAMs' access counts of the new RTL (they come from the same
schedule, and ``make sram-access`` must show the same counts), IR drop and current
density, the capture check and mutants.

Outcome
-------

The review of this plan (design review rows PR1 to PR5) dropped PW5, so release 2.3 gates
the top only (rows PW1 to PW4) and keeps release 2.2's tile. Its trials, full pass and
sign-off are in ``runs/release_2_3.rst``: 52.61 mW on the sustained workload, top cells
17.58 mW.
