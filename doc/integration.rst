Amboseli-TOF integration notes
==============================

Amboseli-TOF (``tof3_top``) is the photon time-of-flight vertex trigger of the sector's
Level-1 trigger ASIC, delivered as a hard macro in IHP SG13G2. In every bunch crossing
it keeps the three most energetic photon clusters of the sector, holds them until the
crossing's vertices arrive from the track trigger, tests each photon against up to
twelve vertices and sends one 120-bit result east. The cluster and vertex streams enter
at the west edge, the results leave at the east edge, and a register port on the north
edge configures it. It has one supply pair, two clocks and two resets. Inside it holds
four evaluator tiles (``tof3_tile``) of three evaluators each, six SRAMs and the
top-level logic. The ports and registers are specified in the Amboseli-TOF interface
document, and the design and its timing budgets in the Amboseli-TOF specification.

Figures of the layout in these notes come from the sign-off runs of the layouts in this
repository, whose figures are kept in ``runs/signoff.csv``, and from the layout flow's
own reports of the same layouts, where a row says so.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Release
     - Commit
     - Content
   * - 1.0
     - 8087a90
     - the two-lane macro ``tof_top`` as first signed off
   * - 1.1
     - 45112ba
     - release 1.0's layout with the delayed veto (CTRL[2]) added in metal only, on
       spare cells of the top
   * - 1.2
     - 84090d4
     - release 1.1's function with the top laid out again: the delayed veto synthesized
       with the rest, clock gates on seldom-loaded registers, about a quarter fewer
       placed cells, and the Liberty views written at sign-off's corner parasitics
   * - 2.0
     - 781a84d
     - the three-lane macro, ``tof3_top`` with the tile ``tof3_tile``
   * - 2.1
     - 0f90628
     - release 2.0's function in a smaller outline, 5.198 mm2 instead of 5.619
   * - 2.2
     - 092445c (first released at 33ee500, which missed current density at the
       self-test's activity)
     - release 2.1's macro with production test: scan capture through the clock gates'
       enables and a self-test of the six SRAMs, in release 2.1's outline and pins
   * - 2.3
     - 67db899
     - release 2.2's macro with six more groups of the top's registers clock gated,
       52.61 mW instead of 58.94 mW, in release 2.2's outline, pins and tile
   * - 2.4
     - f33e639
     - release 2.3's macro closed at a speed grade 10% above the operating clock, setup
       met at 7.560 ns at both levels, in release 2.3's outline and pins
   * - 2.5
     - f8f4436
     - release 2.4's macro delivered filled, clean against the kit's density rules at both
       levels, in release 2.4's outline, pins and views
   * - 2.6
     - cfbe161
     - release 2.5's macro with its reasoned items run: the same RTL, layout, pins and
       views, with further own checks
   * - 2.7
     - 4cf1ab1
     - release 2.6's macro with the register bridge's read data held through a core reset,
       the top laid out again, in release 2.6's outline, pins and tile
   * - 2.8
     - b11fe82
     - release 2.7's macro with the register bridge's load kept only if the core reset
       stayed high, the top laid out again, in release 2.7's outline, pins and tile

Releases 1.0 to 1.2 are two-lane macros of one outline and one pin assignment, and
each of them replaced the one before as a drop-in. Release 2.0 is a new macro. Its
function is release 1.2's with a third photon lane, including the delayed veto and the
clock gates. Release 2.1 keeps release 2.0's function, names, ports, pin order and
register map, in a smaller footprint. Release 2.2 keeps release 2.1's outline, pins and
traffic function and adds production test (registers 0x18 to 0x1A, ID version 2).
Release 2.3 keeps all of release 2.2 at its pins and draws less power. Release 2.4
keeps all of release 2.3 at its pins and at the operating clock, with setup margin for a
clock 10% faster. Release 2.5 keeps all of release 2.4 and adds the fill. Release 2.6 is
release 2.5, unchanged at every view. Release 2.7 keeps release 2.6 at its pins but for a
register read that meets a core reset, with new views of the top. Release 2.8 keeps
release 2.7 at its pins but for the same case, a register read whose completion a core
reset cuts, and for a register acknowledge three ``clk`` edges later, with new views of the
top. The register bridge's proofs assume the host's
four-phase handshake and rising ``cfg_clk`` edges at least two ``clk`` edges apart, and fail
with ``cfg_clk`` as fast as ``clk`` (``tests/formal/README.rst``). That bound belongs to the
proofs and is not a rating. ``cfg_clk`` is rated at 50 ns or slower, which gives six.

Changes against release 2.8
---------------------------

Release 2.9 replaces release 2.8 at the same outline and pins. The register map and ID, the
traffic function, the latency of 20 cycles, the throughput, the acknowledge timing and the
tile are release 2.8's, and the locked bench passes unchanged. One behaviour changed. A
table access that the core reset meets at the edge where its clear arrives is now made
whole or dropped: a table write goes to the address that its command or the scrub named,
with the whole word, or not at all, and a read never turns into a write (interface,
section Core reset alone). Before, such an access could mix cleared and uncleared values,
so a read back could write the staged word over the word read, and software had to load
the tables again after a core reset. The register file stages the command in flops without
reset, the crossing control marks the register port's phase, and each lane writes from a
register of its own (``runs/table_keep_2_9.rst``). The top was laid out again, so its
timing views and LEF are new and the chip must take them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.8
     - Release 2.9
   * - Setup slack at 8.316 ns, slow corner (tile, top)
     - +0.815 ns, +0.975 ns
     - +0.815 ns, +0.918 ns (grade: +0.756 ns)
   * - Hold slack, fast corner (tile, top)
     - +0.062 ns, +0.093 ns
     - +0.062 ns, +0.076 ns
   * - Power, sustained workload, no self-test
     - 51.29 mW
     - 51.78 mW (goal 56.0 mW)
   * - Power at the self-test's activity
     - 121.6 mW
     - 121.5 mW
   * - Static IR drop, sustained / self-test activity
     - 0.290% / 0.665%
     - 0.288% / 0.667%
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 11.3, 11.5, 11.8 fF
     - 10.7, 11.0, 11.4 fF
   * - ``clk`` insertion delay, min and max (slow, typical, fast), ns
     - 1.12/2.45, 0.75/1.64, 0.53/1.15
     - 1.10/2.41, 0.73/1.61, 0.52/1.14
   * - ``clk`` to ``res_data`` (slow, typical, fast), ns
     - 3.41, 2.17, 1.46
     - 3.69, 2.31, 1.54
   * - ``clk`` and ``cfg_clk`` to ``scan_out`` (slow), ns
     - 3.76, 1.92
     - 4.34, 3.12
   * - ``cfg_clk`` pin capacitance (slow, typical, fast)
     - 19.2, 20.0, 21.0 fF
     - 29.7, 29.4, 29.2 fF
   * - ``cfg_clk`` insertion delay, min and max (slow), ns
     - 0.62/0.65
     - 0.62/0.68
   * - Placed cells, fill apart
     - top 22,758, tile 26,516
     - top 23,082, tile 26,516
   * - Scan chains
     - 3,763, 3,763, 3,763, 3,764 and 88 flops
     - 3,797, 3,796, 3,796, 3,797 and 88 flops

The slacks, powers, drops and cell counts are the record run's of commit 57d3b60
(``runs/table_keep_2_9.rst``), and the view figures are read from the committed views by
``scripts/view_figures.py`` at an input transition of 0.0966 ns and a load of 10 fF. The
result bus leaves the macro 0.28 ns later at the slow corner than in release 2.8, and the
scan outputs up to 1.2 ns later, within the port budgets that sign-off checks, so a chip
that timed against release 2.8's views must time them again. The ECO drill's spares are
new for the new layout.

Changes against release 2.7
---------------------------

Release 2.8 replaces release 2.7 at the same outline and pins. The register map and ID, the
traffic function, the latency of 20 cycles, the throughput and the tile are release 2.7's,
and the locked bench passes unchanged. Two behaviours at the ports changed. A register read
whose completion a core reset cuts now returns one whole word: the register's value from
before the reset if the core answered at least two ``clk`` cycles before ``rst_n`` fell, its
value after the reset if ``rst_n`` fell before the answer, and either of the two in between
(interface, section Core reset alone). Before, a reset falling a few ns before the bridge's
loading edge could leave a word of old and cleared bits. And the acknowledge of every access
rises three ``clk`` edges (25 ns) later, since the bridge keeps a load only once it has seen
the core reset high at the next edge. The top's netlist is release 2.7's with the bridge's
four flops and six gates edited in, and the top was laid out again with release 2.7's flow
(``runs/bridge_keep_2_8.rst``), so its timing views and LEF are new and the chip must take
them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.7
     - Release 2.8
   * - Setup slack at 8.316 ns, slow corner (tile, top)
     - +0.815 ns, +1.039 ns
     - +0.815 ns, +0.975 ns (grade: +0.756 ns)
   * - Hold slack, fast corner (tile, top)
     - +0.062 ns, +0.076 ns
     - +0.062 ns, +0.093 ns
   * - Power, sustained workload, no self-test
     - 52.40 mW
     - 51.29 mW (goal 56.0 mW)
   * - Power at the self-test's activity
     - 123.3 mW
     - 121.6 mW
   * - Static IR drop, sustained / self-test activity
     - 0.294% / 0.670%
     - 0.290% / 0.665%
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 10.6, 10.9, 11.3 fF
     - 11.3, 11.5, 11.8 fF
   * - ``clk`` insertion delay, min and max (slow, typical, fast), ns
     - 1.04/2.39, 0.70/1.59, 0.50/1.11
     - 1.12/2.45, 0.75/1.64, 0.53/1.15
   * - ``clk`` to ``res_data`` (slow, typical, fast), ns
     - 2.79, 1.77, 1.18
     - 3.41, 2.17, 1.46
   * - ``clk`` and ``cfg_clk`` to ``scan_out`` (slow), ns
     - 3.75, 2.02
     - 3.76, 1.92
   * - ``cfg_clk`` pin capacitance (slow, typical, fast)
     - 25.0, 25.2, 25.5 fF
     - 19.2, 20.0, 21.0 fF
   * - ``cfg_clk`` insertion delay, min and max (slow), ns
     - 0.62/0.63
     - 0.62/0.65
   * - Placed cells, fill apart
     - top 22,694, tile 26,516
     - top 22,758, tile 26,516
   * - Scan chains
     - 3,762, 3,762, 3,762, 3,763 and 88 flops
     - 3,763, 3,763, 3,763, 3,764 and 88 flops

The figures of the views are read by ``scripts/view_figures.py`` at an input transition
of 0.0966 ns and a load of 10 fF. The result bus leaves the macro 0.62 ns later at the slow
corner than in release 2.7, within the port budgets that sign-off checks, so a chip that
timed its result path against release 2.7's views must time it again; the ``clk`` tree
arrives up to 0.07 ns later. The ECO drill's spares are new for the new layout.

Changes against release 2.6
---------------------------

Release 2.7 replaces release 2.6 at the same outline and pins. The register map and ID, the
traffic function, the latency of 20 cycles, the throughput and the tile are release 2.6's,
and the locked bench passes unchanged. One behaviour at the ports changed: a register read
that meets a core reset now returns one whole word, the register's value from before the
reset if the core answered the read before it and its value after the reset otherwise
(interface, section Core reset alone). Before, the core's repeated read could reload the
bridge's read data while ``reg_rdata`` copied it. The bridge gained three flops for this,
and the top was laid out again with a placed tree for the core reset and the weakest
capture registers of the SRAMs given the next drive (``runs/bridge_read_2_7.rst``), so its
timing views and LEF are new and the chip must take them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.6
     - Release 2.7
   * - Setup slack at 8.316 ns, slow corner (tile, top)
     - +0.815 ns, +0.880 ns
     - +0.815 ns, +1.039 ns (grade: +0.756 ns)
   * - Hold slack, fast corner (tile, top)
     - +0.062 ns, +0.100 ns
     - +0.062 ns, +0.076 ns
   * - Power, sustained workload, no self-test
     - 52.80 mW
     - 52.40 mW (top cells 17.67 mW; goal 56.0 mW)
   * - Power at the self-test's activity
     - 123.4 mW
     - 123.3 mW
   * - Static IR drop, sustained / self-test activity
     - 0.294% / 0.674%
     - 0.294% / 0.670%
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 10.8, 11.1, 11.5 fF
     - 10.6, 10.9, 11.3 fF
   * - ``clk`` insertion delay, min and max (slow, typical, fast), ns
     - 1.11/2.53, 0.76/1.67, 0.54/1.17
     - 1.04/2.39, 0.70/1.59, 0.50/1.11
   * - ``clk`` to ``res_data`` (slow, typical, fast), ns
     - 3.27, 2.07, 1.39
     - 2.79, 1.77, 1.18
   * - ``clk`` and ``cfg_clk`` to ``scan_out`` (slow), ns
     - 4.13, 2.64
     - 3.75, 2.02
   * - ``cfg_clk`` pin capacitance (slow, typical, fast)
     - 19.1, 19.9, 20.9 fF
     - 25.0, 25.2, 25.5 fF
   * - ``cfg_clk`` insertion delay, min and max (slow), ns
     - 0.58/0.61
     - 0.62/0.63
   * - Placed cells, fill apart
     - top 22,340, tile 26,516
     - top 22,694, tile 26,516
   * - Scan chains
     - 3,762, 3,761, 3,761, 3,762 and 88 flops
     - 3,762, 3,762, 3,762, 3,763 and 88 flops
   * - ``cfg_clk`` rating
     - 50 ns
     - 50 ns or slower

The figures of the views are read by ``scripts/view_figures.py`` at an input transition
of 0.0966 ns and a load of 10 fF. The ``clk`` tree of the top arrives earlier, so a chip
that balanced its tree against release 2.6's views must balance it again. The ``cfg_clk``
pin now reaches its first buffer on Metal5 and loads 6 fF more. The ECO drill's edits name
the new layout's nets and places.

Changes against release 2.4
---------------------------

Release 2.5 is release 2.4 delivered filled, and a drop-in for it. The RTL, the function,
the latency, the outline, the pins, the supply pins and feed points, the operating clock and
the speed grade are release 2.4's, and both levels are laid out exactly as in release 2.4 up
to the fill: the tile's views are unchanged, so the top comes out of synthesis, placement,
the trees and routing as before. Each level then gets metal fill on Metal1 to TopMetal2, and
the top gets Activ fill, so that the macro meets the kit's density rules on its own (see
Metal fill and density).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.4
     - Release 2.5
   * - Fill and density
     - none; density left to the chip
     - metal fill at both levels, Activ fill at the top; the kit's density rules pass at
       both levels
   * - LEF of ``tof3_top``
     - no obstruction on TopMetal1 and TopMetal2
     - each column of TopMetal fill closed; pins unchanged
   * - Timing views, SDC, pins
     - release 2.4's
     - unchanged, byte for byte
   * - Chip routing over the macro
     - TopMetal1 and TopMetal2 between the straps
     - no TopMetal but to the supply pins
   * - Markers for the chip's fill
     - none
     - NoMetFiller (160/0) and Activ.nofill (1/23) over the outline
   * - Setup slack with the fill as ground, slow (tile input, macro top group)
     - (not measured)
     - +0.803 ns, +0.858 ns (grade +0.756 ns; +0.815 and +0.880 without fill)
   * - ``clk`` pin capacitance and insertion delay
     - 10.8 fF; 1.113/2.530 ns slow
     - the same (the views are unchanged); the fill's load on the tree is in the own
       check above, not in the views

Changes against release 2.3
---------------------------

Release 2.4 is a drop-in for release 2.3. The RTL, the outline, the pins with their
names, edges, layers, order and centres, the supply pins and feed points, the register
map and ID, the traffic function, the latency of 20 cycles and the throughput are release
2.3's, and the locked bench passes unchanged. Both levels were laid out again so that
setup is met at 132.26 MHz (7.560 ns) at the slow corner with the same OCV, uncertainty
and port budgets, a setup slack of at least 0.756 ns at 8.316 ns.

The grade is a margin inside the macro, for the slow-down of the cells by total ionizing
dose and by aging over the years in the detector, which the kit's corners do not model.
We make no claim of how much that slow-down is, and the grade is not a faster operating
point. The chip still runs ``clk`` at 120.24 MHz. The hand-off SDC, the timing views and
the port budgets stay at 8.316 ns, so the chip's own timing of the macro's ports is
unchanged in kind. A chip that wants the same margin outside the macro must close its own
paths to and from the ports at 7.560 ns with the macro's views as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.3
     - Release 2.4
   * - Setup slack at 8.316 ns, slow corner (tile, top)
     - +0.442 ns, +0.908 ns
     - +0.815 ns, +0.880 ns (grade: +0.756 ns)
   * - Hold slack, fast corner (tile, top)
     - +0.036 ns, +0.067 ns
     - +0.062 ns, +0.100 ns
   * - Power, sustained workload, no self-test
     - 52.61 mW (top cells 17.58 mW)
     - 52.80 mW (top cells 18.08 mW, tiles 7.32 mW each; goal 56.0 mW)
   * - Power at the self-test's activity
     - 123.4 mW
     - 123.4 mW
   * - Static IR drop, sustained / self-test activity
     - 0.287% / 0.670%
     - 0.294% / 0.674%
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 10.7, 11.0, 11.4 fF
     - 10.8, 11.1, 11.5 fF
   * - ``clk`` insertion delay, min and max (slow, typical, fast), ns
     - 1.13/2.41, 0.75/1.59, 0.52/1.10
     - 1.11/2.53, 0.76/1.67, 0.54/1.17
   * - ``clk`` to ``res_data`` (slow, typical, fast), ns
     - 3.35, 2.14, 1.45
     - 3.27, 2.07, 1.39
   * - ``clk`` and ``cfg_clk`` to ``scan_out`` (slow), ns
     - 3.84, 1.85
     - 4.13, 2.64
   * - Placed cells, fill apart
     - top 22,193, tile 26,092
     - top 22,340, tile 26,516
   * - Scan chains
     - 3,762, 3,761, 3,761, 3,762 and 88 flops
     - the same

The figures of the views are read by ``scripts/view_figures.py`` at an input transition
of 0.0966 ns and a load of 10 fF. The latest ``clk`` arrival inside the macro grew by
0.12 ns at the slow corner. The tile's own tree, now of inverters, arrives 80 ps before
release 2.3's, and the top's tree was built again around it; which branch gives the later
arrival was not traced. A chip that balanced its tree against release 2.3's views must
balance it again.
The scan outputs come later, within their 2.0 ns budget at the 40 ns shift clock. The
capture model and the list of unseen capture faults are release 2.3's.


Changes against release 2.2
---------------------------

Release 2.3 is a drop-in for release 2.2. The outline, the pins with their names,
edges, layers, order and centres, the supply pins and feed points, the register map and
ID, the traffic function, the latency of 20 cycles, the throughput and the tile's layout
are release 2.2's, and the locked bench passes on both unchanged. Inside the top, six
groups of registers that loaded in every cycle are clock gated, so their values between
loads differ from release 2.2's but are never read there. The chip sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.2
     - Release 2.3
   * - Power, sustained workload, no self-test
     - 58.94 mW (top cells 23.91 mW)
     - 52.61 mW (top cells 17.58 mW; goal 56.0 mW)
   * - Power at the self-test's activity
     - 128.1 mW
     - 123.4 mW
   * - Static IR drop, sustained / self-test activity
     - 0.315% / 0.689%
     - 0.287% / 0.670%
   * - Scan chains 0 to 3
     - 3,760 flops each
     - 3,762, 3,761, 3,761 and 3,762 flops (six new flops of the SRAM capture gates)
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 10.9, 11.1, 11.5 fF
     - 10.7, 11.0, 11.4 fF
   * - ``clk`` insertion delay, min and max (slow, typical, fast), ns
     - 1.10/2.43, 0.73/1.59, 0.50/1.10
     - 1.13/2.41, 0.75/1.59, 0.52/1.10
   * - ``clk`` to output (slow, typical, fast), ns
     - 3.83, 2.38, 1.57
     - 3.84, 2.42, 1.62
   * - ``cfg_clk`` to output (slow, typical, fast), ns
     - 2.05, 1.30, 0.87
     - 1.85, 1.21, 0.83
   * - Placed cells, fill apart
     - top 22,093, tile 26,092
     - top 22,193, tile 26,092

The timing views of both levels are now written from an extraction that takes every
via's resistance from the technology LEF, as sign-off's does
(``runs/clock_correlation_2_3.rst``), so the tile's Liberty views change although its
layout does not, and the top's views read slightly slower clock branches. The capture
model is as in release 2.2: the 384 flops that capture the SRAMs' read data are masked,
and their six new clock gates are therefore not seen by capture patterns.

Changes against release 2.1
---------------------------

Release 2.2 adds production test to release 2.1's macro: scan capture that sees the
clock gates' enables, and a self-test of the six SRAMs. It is a drop-in for release
2.1. The outline, the pins with their names, edges, layers, order and centres, the
supply pins, the traffic function, the latency of 20 cycles and the throughput are
release 2.1's, and the locked function vectors pass on both. The chip sees these
changes:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.1
     - Release 2.2
   * - ID register
     - 0x544F4613
     - 0x544F4623 (version field 2)
   * - Registers 0x18 to 0x1A
     - unused, read 0
     - BIST_CMD, BIST_STATUS, BIST_FAIL (interface, section Self-test)
   * - Clock gates' test enable
     - ``scan_en`` or ``test_mode``: every gate open in capture
     - ``scan_en`` alone: in capture each gate follows its enable
   * - Scan chains 0 to 3
     - 3,724 or 3,725 flops each
     - 3,760 flops each
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 199.3, 180.8, 162.5 fF
     - 10.9, 11.1, 11.5 fF
   * - Power, sustained workload, no self-test
     - 57.86 mW with the SRAMs' access power counted (53.06 mW as signed off)
     - 58.94 mW (tiles 29.59 mW; goal 59.01 mW)
   * - Placed cells, fill apart
     - top 20,994, tile 25,782
     - top 22,093, tile 26,092
   * - Top's Metal1 rails at the core ring
     - every rail joined to the ring by a via stack at its ends
     - joined to the ring only where the rail meets no TopMetal1 strap (228 stacks a
       net); the other rails reach the supply through the straps alone

Self-test, for the test program and for software:

* A test starts on a write of ``0x4D425401`` to BIST_CMD while none runs, and runs for
  exactly 5,140 ``clk`` cycles (42.74 us at 120.24 MHz), with BIST_STATUS[0] (busy) 1.
  Polling BIST_STATUS over the register port, about 500 ns an access, adds at most one
  access to that. Loading the three tables again afterwards takes about 3 ms (see
  Resets and the register port), so a full test and reload is about 3 ms.
* Procedure: clear CTRL's run and scrub enables, write ``0x4D425401`` to BIST_CMD, poll
  BIST_STATUS until busy is 0, read BIST_STATUS (pass is bit 2; bits [10:8] and [14:12]
  name failing banks and tables) and BIST_FAIL (the first failing lane, SRAM, address
  and March step), then load every table, clear ERR_CORR, ERR_UNCORR and STATUS, and
  set CTRL again. Read BIST_STATUS after any core reset, since a start can be performed
  after it (interface, section Core reset alone).
* What a test leaves behind: every bank and table word holds ``0x5555555555555556``
  after a finished test, and each word reached by a test cut short by a core reset holds
  that word or ``0xAAAAAAAAAAAAAAA9``. Both are uncorrectable to the SECDED code, so
  lookups and scrubs before the tables are loaded again count in ERR_UNCORR and
  STATUS[7]. A core reset during a test ends it and clears the three registers, so it
  reports neither done nor pass.
* While a test runs, results keep their cadence and are sent as not written, the scrub
  stops and table commands are rejected (interface, section Self-test). The other
  registers work as usual.
* Power and supply during a test: every SRAM is accessed each cycle. At that activity
  sign-off's power check reads 128.1 mW, of which the SRAMs 68.0 mW (each counted at its
  every-cycle access power, with the power check's own share on top), and its IR check
  0.689% on ``VDD`` and 0.681% on ``VSS``, within the top's 2% share. The chip's supply
  carries about 107 mA at 1.2 V during a test, against about 49 mA in traffic. The
  current-density check on that run's currents passes, worst piece 50.6% of its limit
  (``runs/release_2_2_rails.rst``).

Scan: in capture (``test_mode`` 1, ``scan_en`` 0) each clock gate now follows its
functional enable, so the tester's capture model must evaluate the enables, as a
netlist simulation does. The 384 flops that capture the SRAMs' read data (``bank_q``
and ``table_q`` of each lane) are unknown in capture and must be masked. Shift and
capture edges may make SRAM accesses, since the flops in front of the SRAMs hold
shifted values; the SRAM contents are undefined after a scan test, as after a
self-test.

The ``clk`` pin now drives one buffer beside it in the gap between tiles 2 and 3,
which drives the tree's root over the 1.4 mm of non-default-rule wire up to the spine
that the pin itself drove in release 2.1. The pin's load falls to about 11 fF, and
every insertion delay grows by that buffer's delay. The views read
(``scripts/view_figures.py``, with the input transition and output load of Clocks
below):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion delay, min and max, release 2.1
     - 0.64, 2.07
     - 0.45, 1.35
     - 0.32, 0.95
   * - ``clk`` insertion delay, min and max, release 2.2
     - 1.10, 2.43
     - 0.73, 1.59
     - 0.50, 1.10
   * - ``clk`` to output, release 2.1
     - 3.52
     - 2.19
     - 1.44
   * - ``clk`` to output, release 2.2
     - 3.83
     - 2.38
     - 1.57
   * - ``cfg_clk`` insertion delay, min and max, release 2.1
     - 0.69, 0.72
     - 0.45, 0.48
     - 0.31, 0.33
   * - ``cfg_clk`` insertion delay, min and max, release 2.2
     - 0.60, 0.62
     - 0.39, 0.42
     - 0.27, 0.29
   * - ``cfg_clk`` to output, release 2.1
     - 1.90
     - 1.22
     - 0.83
   * - ``cfg_clk`` to output, release 2.2
     - 2.05
     - 1.30
     - 0.87

A chip that balanced its tree against release 2.1's views must balance it again for
the later ``clk`` arrival, and its ``clk`` driver now sees about a twentieth of the old
load.

Changes against release 2.0
---------------------------

The function, the register map, the latency of 20 cycles and the throughput are those
of release 2.0, and the locked testbench passes on both. Inside the tiles, each
evaluator now carries the 15-bit ``dzp`` beside the root and squares it in E9, instead
of carrying its 28-bit square (273 fewer flops a tile). The chip sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.0
     - Release 2.1
   * - Outline
     - 2702.70 by 2079.00 um (5.619 mm2)
     - 2599.51 by 1999.62 um (5.198 mm2)
   * - Tile outline
     - 756.00 by 858.06 um
     - 724.32 by 854.28 um
   * - Core inside the die
     - 30.24 um (30.54 um east)
     - 22.68 um (23.04 um west, 22.39 um east)
   * - Pins
     - placed by the floorplan's edge rules
     - the same names, edges, layers and order, at new centres (see Outline and pins)
   * - ``clk`` pin
     - x = 1896.00 um, Metal4
     - x = 1832.64 um, Metal4
   * - ``cfg_clk`` pin
     - x = 991.20 um, Metal4
     - x = 984.00 um, Metal4
   * - Supply ring centres, ``VDD`` outer and ``VSS`` inner
     - 16.24 and 23.24 um inside the west and south edges
     - 9.04 and 16.04 um inside the west edge, 8.68 and 15.68 um inside the south edge
   * - Scan chains 0 to 3
     - 3,997 or 3,998 flops each
     - 3,724 or 3,725 flops each
   * - Power, sustained workload
     - 54.73 mW (tiles 31.70 mW)
     - 53.06 mW (tiles 29.97 mW)
   * - ``clk`` pin capacitance (slow, typical, fast)
     - 157.9, 143.8, 129.9 fF
     - 199.3, 180.8, 162.5 fF

The chip's floorplan must take the new footprint and pin centres, and its supply must
reach the ring at its new place. The views are rebuilt with the same names. They read
differently at the clock pins (``scripts/view_figures.py``, with the input transition
and output load of Clocks below):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion delay, min and max, release 2.0
     - 0.82, 2.04
     - 0.57, 1.33
     - 0.42, 0.91
   * - ``clk`` insertion delay, min and max, release 2.1
     - 0.64, 2.07
     - 0.45, 1.35
     - 0.32, 0.95
   * - ``clk`` to output, release 2.0
     - 4.18
     - 2.54
     - 1.62
   * - ``clk`` to output, release 2.1
     - 3.52
     - 2.19
     - 1.44
   * - ``cfg_clk`` insertion delay, min and max, release 2.0
     - 0.65, 0.69
     - 0.43, 0.46
     - 0.30, 0.32
   * - ``cfg_clk`` insertion delay, min and max, release 2.1
     - 0.69, 0.72
     - 0.45, 0.48
     - 0.31, 0.33
   * - ``cfg_clk`` to output, release 2.0
     - 2.66
     - 1.61
     - 1.02
   * - ``cfg_clk`` to output, release 2.1
     - 1.90
     - 1.22
     - 0.83

The earliest ``clk`` arrival fell by about 0.18 ns at the slow corner, because two
lanes' SRAMs now take their clock from the tree's first net, and the ``clk`` pin's
load grew with it. A chip that balanced its tree against release 2.0's views must
balance it again, and check the driver of ``clk`` for the new load.

Changes of release 2.0 against release 1.2
------------------------------------------

Release 2.0 is not a drop-in for release 1.2. The macro has a new name, a larger
outline, a wider result and pins in new places, so the chip's floorplan, its netlist
and the formatter east of the macro must change with it.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.2
     - Release 2.0
   * - Macro and tile
     - ``tof_top``, ``tof_tile``
     - ``tof3_top``, ``tof3_tile``
   * - Photon lanes (``N_LANES``)
     - 2
     - 3
   * - ``res_data``
     - 84 bits, crossing number in [79:72], status in [83:80]
     - 120 bits, crossing number in [115:108], status in [119:116]
   * - ID register
     - 0x544F4612
     - 0x544F4613
   * - TBL_SEL
     - lanes 0 and 1
     - lanes 0 to 2
   * - SRAMs
     - four (two banks of 256 x 64, two tables of 512 x 64)
     - six (three banks, three tables)
   * - Evaluators
     - eight, two in each tile
     - twelve, three in each tile
   * - Outline
     - 2294.84 by 1765.26 um (4.051 mm2)
     - 2702.70 by 2079.00 um (5.619 mm2)
   * - Signal pins
     - 505 (west 329, east 85, north 77, south 14)
     - 541 (west 329, east 121, north 77, south 14)
   * - Power, sustained workload
     - 44.86 mW (tiles 25.41 mW)
     - 54.73 mW (tiles 31.70 mW)
   * - Scan chains 0 to 3
     - 2,832 or 2,833 flops each
     - 3,997 or 3,998 flops each
   * - View names
     - ``tof_top.lef``, ``tof_top_slow.lib`` and so on
     - ``tof3_top.lef``, ``tof3_top_slow.lib`` and so on

Every port keeps its name, direction, clock and budget. Only ``res_data`` grows, by
the 36 bits of lane 2 (``res_data[107:72]``), which pushes the crossing number and the
status bits 36 bits up. The delayed bits are ``res_data[34]``, ``res_data[70]`` and
``res_data[106]``. A result sent as not written for crossing m = 0xAB now reads
``0x8AB3FFFFE0003FFFFE0003FFFFE000``. Software tells release 2.0 from the two-lane
releases by ID, and release 1.0 from releases 1.1 and 1.2 by the CTRL[2] probe of the
interface document.

Every pin has moved. The pins were placed again by the floorplan's edge rules on the
new outline, so each port group keeps its edge and its pair of layers, but the centres
and the order along every edge are new (see Outline and pins and the pin order view).
The ``clk`` pin is at x = 1896.00 um on Metal4, where release 1.2 had it at
x = 1644.00 um, and ``cfg_clk`` is at x = 991.20 um on Metal4, where release 1.2 had it
at x = 934.56 um on Metal2.

The views read differently at the clock pins. With the same input transition and
output load as under Clocks, ``scripts/view_figures.py`` gives these figures for
release 1.2's views (from commit 84090d4) and those of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion delay, min and max, release 1.2
     - 0.98, 1.83
     - 0.63, 1.15
     - 0.43, 0.77
   * - ``clk`` insertion delay, min and max, release 2.0
     - 0.82, 2.04
     - 0.57, 1.33
     - 0.42, 0.91
   * - ``clk`` to output, release 1.2
     - 3.97
     - 2.41
     - 1.54
   * - ``clk`` to output, release 2.0
     - 4.18
     - 2.54
     - 1.62
   * - ``cfg_clk`` insertion delay, min and max, release 1.2
     - 0.78, 0.84
     - 0.51, 0.53
     - 0.34, 0.36
   * - ``cfg_clk`` insertion delay, min and max, release 2.0
     - 0.65, 0.69
     - 0.43, 0.46
     - 0.30, 0.32
   * - ``cfg_clk`` to output, release 1.2
     - 2.33
     - 1.43
     - 0.92
   * - ``cfg_clk`` to output, release 2.0
     - 2.66
     - 1.61
     - 1.02

The latest ``clk`` arrival grew by about 0.2 ns at the slow corner and the earliest fell
by about 0.15 ns. The SRAMs are now aimed 1.0 ns ahead of their lane strips instead of
0.7 ns, so the strips' flops are clocked later (a mean of 2.19 to 2.29 ns in the flow's
final reports, against 1.85 to 1.87 ns for release 1.2's layout). A chip that balanced
its tree against release 1.2's views must balance it again. The pin capacitance of
``clk`` about doubled (see Clocks), so its driver must be checked for the new load.

Outline and pins
----------------

The outline is a rectangle of 2599.51 um by 1999.62 um (5.198 mm2, 1.300:1) with the
long side running west to east. It is derived from the tile's measured size, the
spine and the channels, as recorded in ``runs/three_lane_floorplan.rst`` and, for
release 2.1, ``runs/area_trials_2_1.rst``.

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
     - 121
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

The pins were placed once by the floorplan's edge rules on release 2.0's outline, and
moved in order into the same rules' regions on release 2.1's. The stream inputs enter the
west edge beside the input section, the results leave the east edge at the spine, the
register port sits on the north edge between the memory column and the tile quad, and
the south pins lie around the middle of the quad with ``clk`` at its centre. Every pin
is now placed from the committed assignment ``flow/top/tof3_top.pins`` (the tile's is
``flow/tof3_tile.pins``), which gives each pin's edge, order, layer, centre and shape,
and the floorplan check fails on any pin that differs from it. The flow also writes the
order as a view (``tof3_top_pins.txt``).

Pin centres along each edge, from that view and the routed DEF (``scripts/pin_order.py``):

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Edge
     - Measured from
     - Release 2.1 (um)
     - Release 2.0 (um)
   * - west
     - south corner
     - 822.36 to 1155.42
     - 863.94 to 1223.46
   * - east
     - south corner
     - 965.16 to 1102.08
     - 1024.38 to 1161.30
   * - north
     - west corner
     - 892.80 to 1068.48
     - 900.00 to 1075.68
   * - south
     - west corner
     - 1683.36 to 1981.92
     - 1746.72 to 2045.28

Horizontal pins are on Metal3 and Metal5, vertical pins on Metal2 and Metal4. The pin
order file lists every signal pin with its edge, its order along the edge, its layer
and its centre, running south to north on the west and east edges and west to east on
the north and south edges.

Views and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - File
     - Content
   * - GDS
     - ``tof3_top.gds``
     - the macro's layout with the tiles' and SRAMs' layouts merged in
   * - LEF abstract
     - ``tof3_top.lef``
     - outline, signal pins with antenna data, supply pins, obstructions
   * - Logical netlist
     - ``tof3_top.v``
     - routed gate-level Verilog without fill, decap and antenna cells (tie cells
       stay in)
   * - Physical netlist
     - ``tof3_top_physical.v``
     - every cell, with the supply connections
   * - Liberty
     - ``tof3_top_slow.lib``, ``tof3_top_typ.lib``, ``tof3_top_fast.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - SPEF
     - ``tof3_top.spef``
     - parasitics of the routed macro
   * - SDC
     - ``tof3_top_func.sdc``, ``tof3_top_shift.sdc``
     - the functional and scan shift constraints as read on the routed layout
   * - Pin order
     - ``tof3_top_pins.txt``
     - every signal pin with edge, order, layer and centre

The text views (LEF, Liberty, SDC and pin order) are committed in ``handoff/tof3_top/``,
beside the tile's own in ``handoff/tof3_tile/``, which are needed only for flat
analysis. The sign-off of each level rebuilds them and requires them to equal the
committed copies. The GDS, both netlists and the SPEF are not committed. ``make
handoff-all`` rebuilds them from a clean checkout into ``build/handoff/`` (the tile's
into ``build/handoff/tof3_tile/``), and ``scripts/view_checksums.py`` prints their
SHA-256. The release notes give those checksums, so a rebuilt view can be checked
against the released one.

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
corner. The Liberty views are written at those parasitics, as they have been since
release 1.2: the slow view from the extraction with its capacitance times 1.12, the
fast view times 0.88 and the typical view unscaled, each with the constraints' on-chip
variation derates of 5%, early and late, on both cell and net delays. The SDC views
are read on the unscaled extraction. The figures at the end of these notes are
sign-off's reading.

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
       37.8 um apart, the first ``VSS`` strap at x = 36.64 um and the first ``VDD``
       strap at x = 74.44 um
   * - horizontal straps
     - TopMetal2
     - 2.2 um wide, 75.6 um pitch for each net, alternating as above, the first
       ``VSS`` strap at y = 36.28 um and the first ``VDD`` strap at y = 74.08 um
   * - short straps between the tile columns
     - TopMetal1
     - one ``VDD`` strap at x = 1830.02 um and one ``VSS`` strap at x = 1834.58 um over
       each tile row, in the 20 um gap between the tile columns

Below the mesh, Metal5 straps join the SRAMs' Metal4 supply pins, the tiles' Metal5
straps meet the TopMetal1 straps, and the top's own cells drop from their Metal1 rails
to the TopMetal1 straps through stacked vias. A rail joins the ring by a stack at its
ends only where it meets no TopMetal1 strap (in the gaps beside the SRAMs and tiles), so
that the rails do not carry the straps' current into the ring's feed points. None of these
is a pin.

The static IR figure is taken with the supplies fed at twelve points on the ring for
each net, three on each side, as pads would feed them. ``VDD`` is fed on its outer
ring and ``VSS`` on its inner ring. These points are those of the power check in
``signoff/tof3_top.toml``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Side
     - Layer
     - ``VDD`` feed points (um)
     - ``VSS`` feed points (um)
   * - south
     - TopMetal2
     - y = 8.68, x = 650, 1300, 1950
     - y = 15.68, x = 650, 1300, 1950
   * - north
     - TopMetal2
     - y = 1990.94, x = 650, 1300, 1950
     - y = 1983.94, x = 650, 1300, 1950
   * - west
     - TopMetal1
     - x = 9.04, y = 500, 1000, 1500
     - x = 16.04, y = 500, 1000, 1500
   * - east
     - TopMetal1
     - x = 2590.64, y = 500, 1000, 1500
     - x = 2583.64, y = 500, 1000, 1500

The chip may connect to the ring at these points or elsewhere, and to the straps from
above. The macro's static drop limit is 3% per rail from its ring to the cells, shared
between its two levels because their drops add. The top may drop 2% from its ring to
the tile pins and its own cells, and each tile 1% from its own pins. The macro's
static drop in the sign-off run is at most 0.286% (``VDD``, the worse rail, with
0.277% on ``VSS``), measured from the feed points above, and the tiles' own drop
(0.043% in the tile's run) adds to it. The chip must budget the drop of its own grid
up to the macro's ring separately, within what is left of its limit.

Layers over the macro
---------------------

The LEF closes Metal1 to Metal5 over the macro. Metal1 is closed over the whole area
but for 2 um along each edge. Metal2 to Metal5 are closed the same way, and in the 2 um
band along the edges the LEF keeps the real shapes of the pins and their wires, so the
chip's router can reach every pin. The chip must not route on Metal1 to Metal5 over the
macro.

TopMetal1 and TopMetal2 carry the macro's supply ring and mesh, and the metal fill
between them. The LEF closes each column of TopMetal fill, from its first square to its
last, over the tiles as well, and leaves the ring and the straps of the ``VDD`` and
``VSS`` pins open. The chip must route no TopMetal over the macro but to those pins, and
its own TopMetal may come up to the outline, since the macro's TopMetal fill stays
3.05 um inside it. Before release 2.5 the gaps between the straps were open to the chip's
routing.

Metal fill and density
----------------------

The macro is delivered filled and meets the kit's density rules on its own, the global
ones and those of every 800 x 800 um window (IHP SG13G2 layout rules, sections 5.6, 5.9
and 5.16 to 5.26). Sign-off runs the kit's density deck on both levels. Each level fills
itself in a stage of its flow after the filler cells:

- Metal1 to Metal5: floating fill on the filler datatype, 1 to 5 um pieces 0.42 um apart
  and from drawn metal, kept 1 um from clock wires and from the nets of the paths nearest
  the speed grade, and not over or under them. The tile keeps its fill 2.5 um inside its
  outline. The top fills around the tiles and, on Metal1 to Metal4, around the SRAMs,
  whose own layouts are dense there.
- TopMetal1 and TopMetal2: squares up to 10 um in the bands between the supply straps,
  3.05 um from them. The tile leaves lanes for the top's straps, which cross it.
- Activ: only the top needs it, in its die margin and in the empty memory column below
  lane 0, where no cell lies.
- GatPoly needs no fill.

.. list-table:: Density of each layer, release 2.5 (``scripts/density_windows.py`` on the release GDS; the kit's deck judges)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Rule, global (window)
     - Tile, global
     - Tile, of it fill
     - Top, global
     - Top, of it fill
     - Top, windows
   * - Activ
     - 35 to 55% (25 to 65%)
     - 36.70%
     - 0
     - 37.98%
     - 6.85%
     - 34.98 to 49.68%
   * - GatPoly
     - 15% or more
     - 21.51%
     - 0
     - 20.26%
     - 0
     - 10.58 to 23.93%
   * - Metal1
     - 35 to 60% (25 to 75%)
     - 45.84%
     - 15.84%
     - 49.82%
     - 23.36%
     - 46.59 to 55.43%
   * - Metal2
     - 35 to 60% (25 to 75%)
     - 37.72%
     - 28.48%
     - 46.55%
     - 34.79%
     - 38.84 to 66.28%
   * - Metal3
     - 35 to 60% (25 to 75%)
     - 39.57%
     - 28.92%
     - 46.77%
     - 32.23%
     - 35.88 to 65.97%
   * - Metal4
     - 35 to 60% (25 to 75%)
     - 40.80%
     - 27.82%
     - 43.24%
     - 27.98%
     - 32.46 to 55.78%
   * - Metal5
     - 35 to 60% (25 to 75%)
     - 41.83%
     - 36.17%
     - 38.61%
     - 29.09%
     - 32.27 to 41.96%
   * - TopMetal1
     - 25 to 70%
     - 29.79%
     - 29.79%
     - 39.44%
     - 32.82%
     - 32.57 to 50.81%
   * - TopMetal2
     - 25 to 70%
     - 44.92%
     - 44.92%
     - 51.16%
     - 44.47%
     - 49.13 to 53.04%

The top's figures count the tiles' and the SRAMs' own shapes, since its GDS holds their
layouts. The tile is narrower than a window, so the kit's deck judges it on the global rules
alone. The windows are 800 x 800 um, 400 um apart, with the last row and column flush with
the outline; the GatPoly windows have no bound.

The macro's GDS carries two of the kit's markers over its whole outline, in its top cell:
NoMetFiller (160/0), which keeps the kit's metal and TopMetal fill out, and Activ.nofill
(1/23). The kit allows no GatPoly.nofill larger than 400 x 400 um (GFil.i), so the chip's
own fill step must keep its GatPoly fill outside the macro's outline.

Timing, power and drop with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction leaves the fill out, so its slack, power and drop figures, and the
hand-off views, are those of the layout without fill. The fill is measured by the project's
own check ``make fill-timing``: both levels are extracted again with every fill shape taken
as ground, which couples more than floating fill does, and the flat timing check runs on
those parasitics at the slow and fast corners against the same bounds. The wire capacitance
rises 14.5% in the tile and 7.1% in the top.

.. list-table:: Least slack by group, without and with the fill as ground (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Setup, slow
     - Hold, fast
     - Bound
   * - Tile alone, input (``vx_first`` into ``tile_in``)
     - +0.815, +0.803
     - +0.062, +0.063
     - +0.756 setup, 0 hold
   * - Macro, top group
     - +0.975, +0.955
     - +0.094, +0.100
     - the same
   * - Macro, tile group
     - +0.989, +0.933
     - +0.116, +0.115
     - the same
   * - Macro, least of all groups
     - +0.975 (top), +0.933 (tile)
     - +0.094, +0.100 (top)
     - the same

Every group stays within its bounds with the fill counted; the tile's input class keeps
0.047 ns over the grade. The fill's power is bounded by the switching power times the rise
of the wire capacitance: 0.32 mW a tile and 0.31 mW for the top's own cells, 1.59 mW in all,
which would take the sustained workload's 51.29 mW to 52.87 mW against the 56.0 mW goal.

From release 2.6, ``make fill-clocks`` and ``make fill-ir`` judge the clocks and the supply
with the fill as ground (``runs/closeout_2_6.rst``). The port registers' spread with the
fill is 0.067 ns in the tile and 0.108 ns (``clk``) and 0.018 ns (``cfg_clk``) at the top,
at the slow corner. The fill delays the clocks by 8 to 52 ps on the mean, and that shift
stays within the ports' slack. The latest arrival, however, runs past the Liberty views'
insertion delay on ``clk`` at every corner, and on ``cfg_clk`` at the slow corner:

.. list-table:: Latest clock arrival from the pin with the fill as ground, ns
   :header-rows: 1

   * - Level, clock
     - Slow, with fill / views
     - Typical
     - Fast
   * - tile ``clk``
     - 0.960 / 0.941
     - 0.608 / 0.600
     - 0.412 / 0.410
   * - top ``clk``
     - 2.503 / 2.424
     - 1.649 / 1.601
     - 1.159 / 1.124
   * - top ``cfg_clk``
     - 0.633 / 0.626
     - within
     - within

A chip that balances its tree against the views should add up to 80 ps to the latest
insertion of ``clk`` and 10 ps to that of ``cfg_clk`` at the slow corner, and its hold checks into the macro should allow the
same. With every instance at its power with the fill's bound (52.87 mW sustained, 123.48 mW
at the self-test's activity), the static drop is 0.037% in the tile and 0.319% and 0.767%
at the top, against 1% and 2%, and the supply grid's current density reaches at most 49.7%
of the DC limit.

Port budgets
------------

Every port budget counts from the mean arrival of the port's clock at the macro's
registers. A chip whose registers are clocked at that time, as they are when its tree
balances against the insertion delay of the Liberty views, can read the budgets from
its own clock edge. Every minimum delay is 0.0 ns. The macro was timed with every
input, clocks and resets included, driven by ``sg13g2_buf_4``, with 10 fF on every
output and a fanout limit of 8. The clock uncertainty is 0.25 ns for setup and
0.05 ns for hold. The budgets are those of release 1.2.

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
phase is set by the streams, not by the clock. ``cfg_clk`` runs at 20 MHz (50 ns) or
slower and needs no phase relation to ``clk``. Both run at 25 MHz (40 ns) in scan shift. The macro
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
     - x = 1832.64 um
     - 11.3, 11.5, 11.8 fF
   * - ``cfg_clk``
     - north
     - Metal4
     - x = 984.00 um
     - 19.2, 20.0, 21.0 fF

These are release 2.8's views. Release 2.7's gave 10.6, 10.9 and 11.3 fF for ``clk`` and
25.0, 25.2 and 25.5 fF for ``cfg_clk``, release 2.6's 10.8, 11.1 and 11.5 fF for ``clk`` and
19.1, 19.9 and 20.9 fF for ``cfg_clk``, release 2.1's 199.3, 180.8 and 162.5 fF for
``clk`` and 18.9, 19.7 and 20.7 fF for ``cfg_clk``, and release 2.0's 157.9, 143.8 and
129.9 fF and 24.3, 24.5 and 25.0 fF. From release 2.2 the ``clk`` pin drives one buffer
beside it.

The chip balances its clock tree against the insertion delay in the Liberty views. The
views give the earliest and latest path from each clock pin to the macro's registers as
a table over the input transition. At 0.0966 ns of input transition, the earlier and
later of the rise and fall arcs (``scripts/view_figures.py``), release 2.8's read:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow (min, max)
     - Typical (min, max)
     - Fast (min, max)
   * - ``clk``
     - 1.12, 2.45 ns
     - 0.75, 1.64 ns
     - 0.53, 1.15 ns
   * - ``cfg_clk``
     - 0.62, 0.65 ns
     - 0.41, 0.44 ns
     - 0.28, 0.32 ns

The spread of ``clk`` is mostly deliberate. The tree reaches the four tile clock pins
about 1 ns early, by the latency of the tile's own tree, and reaches the SRAMs ahead of
the flops of their lane strips, because the SRAM inputs need about 1.05 ns of hold at
the slow corner. Each lane's SRAMs are clocked at least 1.0 ns and at most 1.3 ns
ahead of their strip at the slow corner, which also gives the SRAM read path that time. The layout flow's final
reports of the routed top give these figures at the slow corner, with the early and
late derates applied:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 2.2
     - Release 2.1
   * - ``clk`` network latency from the pin, earliest and latest
     - 0.46 ns (lane 1's bank) to 2.54 ns (a flop of lane 2's strip)
     - 0.37 ns (lane 0's table) to 2.46 ns (a flop of the merge)
   * - ``clk`` arrival at the tile clock pins
     - 1.316 to 1.326 ns
     - 1.119 to 1.146 ns
   * - SRAM clock lead over the lane strip's mean arrival
     - 1.020 ns in lane 0, 1.152 ns in lane 1 and 1.115 ns in lane 2, the same for
       bank and table
     - 1.280 ns in lane 0, 1.062 ns in lane 1 and 1.173 ns in lane 2
   * - ``cfg_clk`` network latency, earliest and latest
     - 0.24 ns to 0.64 ns
     - 0.28 ns to 0.75 ns

These figures move with any new layout.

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
synchronizers. Loading the 512 entries of each of the three tables, with four accesses
an entry, therefore takes about 3 ms.

Software after reset
--------------------

After power-up, or after any core reset, software programs the macro through the
register port in this order:

1. Read ID to check the port. It reads 0x544F4623 from release 2.2 (0x544F4613 up to
   release 2.1), for three photon lanes. A self-test of the SRAMs, if wanted, comes
   before the tables are loaded (interface, section Self-test).
2. Load each lane's geometry table (TBL_SEL 0 to 2). For each entry write TBL_SEL
   (lane), TBL_ADDR (cell), TBL_DATA0 and TBL_DATA1 (the table word), then write 1 to
   TBL_CMD. The staging registers keep their values, so consecutive entries of one
   lane need only TBL_ADDR and the data again. A read back (TBL_CMD = 4, then
   TBL_RDATA0 and TBL_RDATA1) can verify an entry. After a core reset alone the tables
   are still loaded and this step can be skipped, but all four staging registers must
   be written before the next table command.
3. Write WEIGHTS, THR_CHI2, THR_DT and OFFSET. D is the delay of the vertex stream
   behind the cluster stream in whole crossings, counted from cluster phase 0 to the
   vertex phase 0 that follows it 0 to 2 cycles later. It must lie within 5 to 160.
4. Read STATUS. Bits 4 and 5 show a rejected OFFSET value or table command. Write
   0xFF to clear it.
5. Write 3 to CTRL to set the run and scrub enables, or 7 to set the delayed veto as
   well.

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
     - 3,762, 3,761, 3,761 and 3,762: 1,196, 1,195, 1,195 and 1,196 of the top's flops,
       picked by location, then the 2,566 flops
       of tile t (release 2.2: 3,760; release 2.1: 3,724 or 3,725)
   * - 4
     - ``cfg_clk``
     - 88, the register port's flops

The lengths are those of the scan stitching of release 2.3's layouts, and
the scan shift check of the routed top walked a one and a zero through every chain at
exactly these lengths. The three copies of CTRL[2] are on the chains. The spare flops
are in no chain.

During shift ``scan_en`` and ``test_mode`` are 1, both resets are held high and both
clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so that the tester
controls the resets from the pins. ``scan_en`` opens every clock gate. Up to release 2.1
``test_mode`` opened them too; from release 2.2 it does not, so in capture (``test_mode``
1, ``scan_en`` 0) each gate follows its enable and a fault in the enable's logic shows in
the unloaded state (see Changes against release 2.1 for what the patterns must model).
In functional operation ``scan_en`` and ``test_mode`` are tied to 0, and ``scan_out`` is
then undefined, because the last flop of a chain has no reset.

The SRAMs' BIST ports stay tied off inside the macro. From release 2.2 the macro tests
its six SRAMs itself with March C- on command (interface, section Self-test). The tables
can also be tested from the register port with raw writes and read backs, and the SECDED
counters report errors in the banks and tables during operation.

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
takes out the metal fill, applies the edits and routes the touched nets again by
incremental global and detailed routing. A metal-only change reconnects spare cells and
leaves every cell where it was. A change of kind ``cells`` places its new cells among the
locked ones and fills the rows again. The level's own metal fill stage then lays the fill
again with the same rules and keep-outs, so the fill moves only beside the new wires, and
the level's final stage and GDS merge write ``build/eco/NAME/final.*``,
and ``make eco-signoff ECO=NAME`` runs the sign-off command on them, whose ``[frozen]``
table compares the result with the released DEF.

Every spare of both levels is free in release 2.1. The stage is drilled on each build
by ``eco/spare_pair``, which puts two spare inverters of a spine group in series in
front of one data input of the register map. On the layout of release 2.8 these are
``spare_inv_30`` at (1322.88, 929.88) um and ``spare_inv_31`` at (1326.72, 945.00) um,
in front of the D input of ``u_reg_file.copy[2][88]`` (net ``_03440_``). The edits name
nets and places of one layout, so they are written again for every new layout of the
top. Those of releases 2.4 to 2.6 are kept in ``eco/spare_pair_2_4.tcl`` and run as
``eco/spare_pair/edits.tcl`` at commit cfbe161, and those of release 2.7 are kept in
``eco/spare_pair_2_7.tcl`` and run at commit 4cf1ab1, both outside the build. ``make signoff`` builds the drill on the routed top and signs it off
on the frozen layout, equivalence, routing, antennas, timing and the bench, and a copy
with one of its spares moved by a site must fail the frozen check. The drill is not
part of any release. On the filled top of release 2.5 the drill's four nets routed with
no marker, the fill came back with 18 fewer shapes beside them and the TopMetal fill
unchanged, and the frozen comparison counts the fill as a fifth rerouted net.

Both levels carry spare gates and scan flops for metal-only changes, added after
placement and before the clock tree, at 1.3% of the tile's and 1.8% of the top's
synthesized cells.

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
     - 25, on a 5 x 5 grid over the tile
     - 21, over the three lane strips, the input section, the spine and the channel
   * - Spare cells
     - 300 in each tile
     - 252
   * - Tie cells (``sg13g2_tielo``)
     - 100 in each tile
     - 84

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

* Fill around the macro. The macro is filled and carries the markers NoMetFiller and
  Activ.nofill over its outline (see Metal fill and density). The chip's own fill must keep
  the kit's spacing to the macro's outline, and its GatPoly fill must stay outside it.
* Supply. The pads or bumps and the chip's grid up to the macro's ring, within what is
  left of the 3% drop limit (see Supply).
* Clocks. A tree to ``clk`` and ``cfg_clk`` balanced against the insertion delay of the
  Liberty views, and the ports' drivers and loads within the budgets above.
* Antennas on the chip's nets to the macro's pins, from the antenna data in the LEF.
* Test. A controller for ``scan_en``, ``test_mode`` and the five chains, and the
  patterns. The project flushes the chains and checks capture through the clock gates'
  enables with random patterns, but generates no ATPG patterns. The SRAM self-test is
  started through the register port.

Figures of the layouts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 2.3
     - Release 2.2
     - Release 2.1
     - Release 2.0
   * - Worst setup slack at the slow corner, 8.316 ns period (ns)
     - +0.908 (tile +0.442)
     - +0.777 (tile +0.442)
     - +0.545 (tile +0.279)
     - +0.992 (tile +0.191)
   * - Worst hold slack at the fast corner (ns)
     - +0.067 (tile +0.036)
     - +0.079 (tile +0.036)
     - +0.084 (tile +0.073)
     - +0.044 (tile +0.070)
   * - Static IR drop per rail, from the ring feed points
     - 0.287% (tile 0.037%); 0.670% at the self-test's activity
     - 0.315% (tile 0.037%); 0.689% at the self-test's activity
     - 0.286% (tile 0.043%)
     - 0.287% (tile 0.039%)
   * - Power, sustained workload
     - 52.61 mW (tiles 29.59 mW), SRAMs' access power counted
     - 58.94 mW (tiles 29.59 mW), SRAMs' access power counted
     - 53.06 mW (tiles 29.97 mW); 57.855 mW with the SRAMs' access power
     - 54.73 mW (tiles 31.70 mW)
   * - Cells
     - 126,561 placed without fill (tile 26,092 each, top 22,193)
     - 126,461 placed without fill (tile 26,092 each, top 22,093)
     - 124,122 placed without fill (tile 25,782 each, top 20,994)
     - 126,321 (tile 26,306 each, top 21,097)
   * - Mutants caught, all and control
     - top 100% and 90%, tile 96.7% and 90%
     - top 100% and 90%, tile 96.7% and 90%
     - top 96.7% and 75%, tile 93.3% and 90%
     - top 96.7% and 75%, tile 93.3% and 90%
   * - Commit
     - 67db899
     - 092445c (33ee500 before the rails' change)
     - 0f90628
     - 781a84d

Release 2.3's figures come from the release run of commit 67db899
(``runs/release_2_3.rst``). Release 2.1's and 2.0's figures come from their release runs (``runs/release_2_1.rst`` and
``runs/release_2_0.rst``), each one ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a
clean checkout, which gave SIGNOFF PASS for the tile and the top with the release bars.
Release 2.2's come from the release run of commit 092445c (``runs/release_2_2.rst``), made
the same way; commit 33ee500's release run, whose layouts differ only in the top's supply
stacks at the ring, gave the same figures but the IR drop (0.300%, 0.629% at the
self-test's activity).

The top's power by group (``scripts/power_groups.py`` on the top's sign-off run of release
2.2) is 29.59 mW in the four tiles, 14.64 mW in the top's 4,864 registers, 7.54 mW in the
clock network, 5.43 mW in the six SRAMs with their access power, 1.02 mW in repair
buffers, 0.42 mW in combinational logic and 0.28 mW in spare and port cells. Release
2.1's was 29.97, 13.92, 6.94, 0.64 (the SRAMs without their access power), 0.92, 0.40
and 0.27 mW.

In release 2.3 the top's own cells draw 17.58 mW against release 2.2's 23.91 mW: 10.20 mW
in registers (14.64), 5.70 mW in the clock network (7.54) and 1.48 mW in logic and
buffers (1.51), by ``scripts/power_regions.py`` on the top's sign-off run. The reduction
fell from 2.13 to 0.36 mW, the lane strips from 3.62 to 1.92 mW and the schedule from
2.05 to 1.10 mW (``runs/release_2_3.rst``).

Known weaknesses and open items
-------------------------------

* Sign-off's extraction leaves the metal fill out, so its slack, power and drop, and the
  hand-off views, are figures of the layout without fill. ``make fill-timing`` times both
  levels with the fill taken as ground, and met every bound (see Metal fill and density).
  ``make fill-clocks`` and ``make fill-ir`` judge the clocks and the supply with the fill.
  The latest clock arrival runs up to 79 ps past the views on ``clk`` and 8 ps on
  ``cfg_clk`` (listed), and floating fill's
  own coupling is measured only by an estimate, on which the tile's internal class reads
  +0.723 ns at a switch factor of 3.
* The tile's Metal2 reaches 37.72% against the kit's 35%, with about 5 points of room given
  to the keep-outs around clock and critical nets. A change that routes more Metal2 or
  protects more nets can take it under 35%.
* The tile's TopMetal fill leaves lanes for the top's straps at the offsets of both tile
  columns (``flow/tile_fill_lanes.tcl``). A change of the top's strap pitch or of the tiles'
  places needs the lanes written again; the top's fill stage fails until then.
* The top's power goal is 59.01 mW, 2% above release 2.1's 57.855 mW with the SRAMs'
  access power counted, which release 2.2 meets at 58.94 mW. It is a bound against
  growth, not a requirement. The power check reads the kit's SRAM Liberty so that it
  finds about a tenth of the SRAMs' access power; the rest is given to it per macro
  from the workload's access counts (``runs/power_trace_2_1.rst``).
* The sign-off of the top times the tiles by their Liberty views. Flat timing of the
  whole macro (``make flat-timing``) covers the paths across the tile edges, and met
  every group at both corners on the sign-off runs' netlists and parasitics, with a
  least setup slack of +0.442 ns (tile group, slow) and a least hold slack of
  +0.079 ns (the top's own group, fast) for release 2.2.
* A double error in a bank word cannot be made through the ports, because the datapath
  writes every bank word with a fresh code. The testbench reaches the double-error
  detection by injecting errors into the SRAM model arrays. On silicon it shows only as
  ERR_UNCORR counts.
* The parasitics come from one extraction. The kit has one rule set and no interconnect
  corners, so the delivered SPEF is that extraction, and the Liberty views take sign-off's
  scale of its capacitance (1.12 slow, 0.88 fast), not corners of their own.
* The register access time of about 500 ns is an estimate from the handshake's
  synchronizers and has not been measured.
* The testbench sees a CTRL[2] write only between ``reg_req`` and ``reg_ack``. The unit
  test ``make unit-veto-timing`` checks the take-effect cycle C+2 inside the macro, on
  the RTL only.
* From release 2.2 the clock gates follow their enables in capture, and the capture check
  sees every enable fault but one at the top and thirteen in the tile, each listed with
  its cause; the written-flag groups are seen only because 64 random patterns happen to
  open them. The bench cannot see the bank gate's enable inverted, because the bank code
  in the cycle before a write equals the one written. A proof of the gated netlist
  against the ungated one does (row W8 of the design review). Sign-off's comparison of the netlist with the RTL rests on 64
  random runs of 20,000 cycles for 18 compare points, bits 0 to 2 of ``bank_din`` and
  ``table_din`` in each lane.
* The layout tool's antenna check passes some nets into the tiles that OpenROAD's, which
  sign-off runs, fails. The flow runs OpenROAD's check on the routed top and puts a
  diode at each pin it names.
