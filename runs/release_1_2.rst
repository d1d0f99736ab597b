Release 1.2 build
=================

Release 1.2 is release 1.1's function with the top laid out again on all layers. The
delayed veto is synthesized with the rest of the top, clock gates hold seven groups of
seldom-loaded registers, and the flow keeps far fewer repair buffers, ties and diodes.
The tile's layout is release 1.0's. Its views were written again, because both levels'
Liberty now comes from sign-off's corner parasitics, so it was signed off again as well.
``runs/recovery_plan.rst`` gives the causes and the plan, and rows W1 to W8 of the design
review its review.

Release 1.2 is commit 84090d4. We cloned it into an empty checkout, with ``build/`` an
empty folder, and ran::

   make -j3 signoff SIGNOFF_FLAGS=--release

which builds both levels from the RTL to GDS at 4 threads a stage, runs the sign-off
command on the tile and then on the top with the release bars, signs off the ECO drill,
and runs the stricter antenna deck and the project's own checks. It ended with exit 0
after 25 minutes 53 seconds of wall time, while a run of the test command from another
clean checkout shared the machine. Afterwards the checkout had no change against the
commit, so the latency list, the pictures and the committed views came out equal to the
committed ones, and the record check found every main figure within 2% of
``runs/signoff.csv``. The view checksums equal those of a build of the same flow in the
working checkout.

The record's other figures come from the recording runs before it, on the layouts that
the flow builds from commit a479514, whose RTL and flow the release commit keeps
(``make signoff-top SIGNOFF_FLAGS=--record``); every sign-off figure of both runs is the
same.

Sign-off
--------

From the release run's summaries::

   SIGNOFF PASS tof_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PARTIAL tof_top-spare-pair (not signed off): 14 passed; not run: ...
   PASS  record       18 of 18 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 513 s

The top's figures: ``power_mw=44.8635``, ``setup_slack_ns=1.1749``,
``hold_slack_ns=0.0663``, ``ir_drop_pct=0.2476``, ``placed_cells=16450``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Tile (both)
   * - Setup slack, slow corner, 8.316 ns
     - +1.002 ns
     - +1.175 ns
     - +0.373 ns
   * - Hold slack, fast corner
     - +0.081 ns
     - +0.066 ns
     - +0.057 ns
   * - Power, sustained workload, CTRL[2] at 0
     - 49.28 mW
     - 44.86 mW
     - 6.35 mW
   * - Static IR drop, worst rail
     - 0.249%
     - 0.248%
     - 0.047%
   * - Synthesized / placed cells
     - 12,313 / 21,883
     - 10,886 / 16,450
     - 15,300 / 17,422

The recovery spent no setup slack at either level. The top's worst setup path is now an
input, ``vx_data[96]`` to ``u_in_stage.vx_z_q[42]`` (+1.175 ns slow, +2.714 ns fast), and
its worst hold path ``cl_data[92]`` to ``u_in_stage.cl_word_q[81]`` (+0.253 ns slow,
+0.066 ns fast). The tile's layout and figures are release 1.1's.

Placed cells
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (``scripts/cell_kinds.py``)
     - Release 1.1
     - Release 1.2
   * - Logic
     - 8,031
     - 7,108
   * - Flops
     - 3,774
     - 3,777
   * - Clock tree
     - 662
     - 681
   * - Scan enable tree
     - 546
     - 546
   * - Repair and hold buffers
     - 6,383
     - 3,096
   * - Port buffers
     - 385
     - 453
   * - Antenna diodes
     - 986
     - 28
   * - Tie cells
     - 828
     - 473
   * - Spares and their tie cells
     - 288
     - 288
   * - Placed cells, fill apart
     - 21,883
     - 16,450

``make top-causes`` on release 1.2's top counts 3,096 repair buffers: 1,464 for slew at
placement, where repair now holds slews to 1 ns, 706 for hold (mostly into the SRAMs),
402 for setup after the tree, 448 for fanout and 76 for slew and capacitance later. The
2,250 reset pins of the flops without a reset take 302 tie cells, the SRAMs' 826
constant pins share 168, and three more tie flop data pins.

Power
-----

``scripts/power_groups.py`` on each release's top sign-off run, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Release 1.1
     - Release 1.2
   * - Tiles (four)
     - 25.41
     - 25.41
   * - Registers
     - 15.42
     - 11.93
   * - Clock network
     - 6.20
     - 5.48
   * - Repair buffers
     - 1.04
     - 0.70
   * - SRAMs
     - 0.74
     - 0.74
   * - Combinational logic
     - 0.25
     - 0.35
   * - Spare cells
     - 0.18
     - 0.18
   * - Port buffers
     - 0.04
     - 0.07
   * - Macro
     - 49.28
     - 44.86

The clock gates took the registers from 15.42 to 11.93 mW and part of the clock
network with them. The gated groups now take 0.02 to 0.7 uW a flop on average, where
they took 4.4 to 5.2 uW. The largest register groups left are the map's three copies (2.59 mW), which
reload every cycle on purpose, and the input and memory pipelines, which load every
cycle.

Each fix and what it gained
---------------------------

In the order the runs were made. Cells are the top's placed cells without fill; a
trial judged at global routing gives that stage's count.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Layout
     - Cells
     - Result
   * - Release 1.1 (release run)
     - 21,883
     - sign-off setup +1.002 ns, hold +0.081 ns, 49.28 mW
   * - Veto in the base, placement leaves the netlist alone (trial, global route)
     - 19,479
     - flow setup +1.19 ns; repair buffers 6,383 to 3,143
   * - Repair aimed at a sign-off by tables, no tile-port diodes (trial, global route)
     - 17,738
     - repair buffers 3,143 to 2,338
   * - SRAM ties shared, ``test_mode`` buffered (trial, routed)
     - 17,307
     - ties 1,125 to 467; the review's sign-off runs on this layout read setup
       +0.468 ns, hold +0.016 ns, an antenna failure on eight tile-port nets and
       24.05 mW at the top without the tiles (rows W1 to W4)
   * - Clock gates in the RTL
     - 16,766
     - the tree came out of inverters, and an inverter drove each clock port
   * - Buffers-only trees, placement sizes but does not buffer for setup
     - 15,781
     - sign-off setup +0.925 ns, hold +0.099 ns, top without tiles 19.52 mW; sign-off's
       antenna check failed four tile-port nets
   * - OpenROAD's antenna check with diodes at the pins it names
     - 15,787
     - 6 diodes on 4 nets, the check of the final DEF clean
   * - Flow timed with sign-off's parasitics, slews held to 1 ns (rows W1, W5)
     - 16,642
     - the flow's final timing and sign-off now read alike; the tile's views moved by
       about 0.01 ns
   * - Gates of reset registers open during reset
     - 16,450
     - the tile's gate-level runs pass again; sign-off setup +1.175 ns, hold
       +0.066 ns, 44.86 mW (this build)

Views
-----

``scripts/view_figures.py`` on the committed Liberty of each release, for ``clk`` at an
input transition of 0.0966 ns and 10 fF of load:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View
     - Minimum period
     - Insertion, earliest
     - Insertion, latest
     - Clock to output
   * - top, slow, release 1.1
     - 7.009 ns
     - 0.866 ns
     - 1.709 ns
     - 3.992 ns
   * - top, slow, release 1.2
     - 7.065 ns
     - 0.977 ns
     - 1.826 ns
     - 3.969 ns
   * - top, fast, release 1.1
     - 3.009 ns
     - 0.419 ns
     - 0.784 ns
     - 1.682 ns
   * - top, fast, release 1.2
     - 2.969 ns
     - 0.434 ns
     - 0.770 ns
     - 1.542 ns
   * - tile, slow, release 1.1
     - 7.834 ns
     - 0.777 ns
     - 0.861 ns
     - 1.873 ns
   * - tile, slow, release 1.2
     - 7.924 ns
     - 0.804 ns
     - 0.889 ns
     - 1.959 ns

Release 1.1's views were written at nominal capacitance with cuts of 2 ohms; release
1.2's at sign-off's scale of the capacitance with the technology LEF's cuts. The top's
slow view gives ``cfg_clk`` a minimum period of 3.916 ns (release 1.1: 5.129 ns), well
inside its 50 ns.

Own checks
----------

On the same layouts:

* the stricter antenna deck on the top's GDS: 31 rules run, 0 markers;
* scan shift through the tile's chain and the top's five chains (2,832, 2,832, 2,832,
  2,833 and 88 flops), with ``u_reg_file.g_veto.veto_copy[0..2]`` listed as own scan
  flops: ``SCAN SHIFT PASS``;
* the four-state reset runs: ``RESET X PASS``;
* the unit tests, the veto's take-effect and the SRAM enables among them, and their
  fault runs, each failing as it must;
* current density: ``EM CHECK PASS`` at both levels;
* flat timing of every group at both corners: pass, the top group +1.317 ns setup at
  slow and the input group +0.078 ns hold at fast;
* floorplan, pin, scan and spare targets of both levels: pass, 216 spares tied;
* OpenROAD's antenna check of the final top: 0 nets over a rule;
* latency: 20 cycles on all 1,024 crossings of the sustained run;
* placed cells: 16,450 against the bound of 17,500.

The ECO drill, ``make eco-signoff ECO=spare_pair``, touched four nets, added and moved no
cell, and its sign-off passed its 14 groups (lock, bench, frozen, equivalence, RTL,
structure, placement, routing, antenna, parasitics, slack, electrical, goals and
faults); its fault, a used spare moved by a site, failed the frozen check as it must.

Found on the way
----------------

* Sign-off's antenna check failed nets into the tiles that the layout tool's check
  passed, once the tile-port diodes were gone. The flow now runs OpenROAD's check.
* With the clock gates the tree builder chose inverters, and the final checks found an
  inverter at each clock port. The top's trees are built of buffers alone.
* The tile's gate-level runs, with the top's RTL around the tile netlist, failed from
  two random starts: registers with an asynchronous reset behind a shut gate kept their
  start values in a simulation that sees no falling edge of the reset. Their gates now
  open while the reset is held.
* The setup repair at placement, with ideal clocks, met the clock by sizing and then put
  in 1,306 buffers while the slack fell. It now sizes only.

Layout
------

.. image:: ../doc/images/tof_top.png
   :width: 800

.. image:: ../doc/images/tof_top_congestion.png
   :width: 800

The floorplan is release 1.0's: SRAM column west, tile quad east, the spine between the
tile rows. The congestion map shows the global routes' use of each layer's tracks.
