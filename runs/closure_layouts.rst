Closure layouts: spare cells, antennas across the tile edge, parasitics, ECO stage
==================================================================================

These runs took both levels from the layouts of commit 2859739 to the ones that the
release build rebuilds. The RTL did not change. Every layout here was built with
``make handoff gds`` and ``make top-routed`` at 4 threads.

Spare cells
-----------

The spare stage (commit 28cf025) adds the groups that the specification plans
between placement and the clock tree. The first build left the spare flops' clock
pins open, because the stage took only pins of type SIGNAL and the kit's LEF gives
``CLK`` no type of its own. The floorplan check failed on it::

   FAIL 16 spare inputs are not tied, such as spare_sdff_0/CLK

and the tile's sign-off run on that layout (build/signoff_tile_spares) failed
structure (16 undriven clock pins) and constrained (16 registers clocked in no
mode). The flops' clock pins now go to the core clock, so the tree reaches them and
a change that uses a spare flop needs no new clock branch. The second tile run
passed every check but ``rebuilt``, whose committed views were not written yet.

The top's first spare layout gave 16 groups with none in the channel beside the
memory column, and the check found a repeater there 790 um from the nearest spare
inverter. Two groups in the channel bring every logic cell within 802 um of a
spare of each kind. The cells farther than 450 um are 57 repeaters and port
buffers in the plain channel between the south tiles and in the register port's
corner, so the bound is 850 um at the top and 200 um in the tile.

=========================  ==================  ==================  ==================
Routed, flow's own timing  Tile before         Tile with spares    Top with spares
=========================  ==================  ==================  ==================
slow setup / hold (ns)     +0.331 / +0.245     +0.451 / +0.231     +1.187 / +0.316
fast setup / hold (ns)     +1.342 / +0.071     +1.400 / +0.064     +2.601 / +0.069
router markers, antennas   0, 0                0, 0                0, 0
=========================  ==================  ==================  ==================

The tile's "before" column is its sign-off layout of commit 9a28b84. The tile's
cell area went from 266,002 to 267,730 um2 (+0.65%) between that sign-off run and
build/signoff_tile_spares.

Antennas across the tile edge
-----------------------------

Sign-off reads each tile through its abstract, so it cannot see a top net that
reaches a tile's gate. We ran the kit's antenna deck in the stricter reading that
counts only real diodes (``make top-antenna-strict``, a run-time copy of the deck,
4 threads, 27 minutes) on the macro's GDS, where the tiles' cells are merged in.

=================================================  =============  ==========
Layout                                             Rules run      Markers
=================================================  =============  ==========
top of commit bcf1294, tile-port diodes in place   31             0
top with spares, tile-port diodes left out         31             0
=================================================  =============  ==========

The second layout was built in a scratch copy with the diode step of the top's
global-route stage removed, so that the deck is seen on a layout without the
protection. It found no marker there either. We have not traced why no net comes
near the limit without the diodes. The 953 diodes at the tile ports stay, since
the flow's timing met with them and they cover layouts that route longer spine
nets. Nothing had to be repaired. The release build runs the deck again on its
own layout.

The report script (``scripts/antenna_report.py``) was seen to fail on a report with
no rules and on one with a marker added, and on the first run of the deck, which
could not write its report (the deck takes a relative report path from the GDS's
folder and still ended with 0).

Parasitics of the hand-off
--------------------------

The macro's slow and fast SPEF were one extraction with the capacitance unit
scaled by 1.12 and 0.88. The kit ships one extraction rule set, and its process
specification (SG13G2 Process Specification, Rev. 1.2, sections 2.13 and 2.17)
gives the spread of sheet resistance and plate capacitance on test structures, not
interconnect corners. The hand-off now carries the one extraction, unscaled, and
every view is written from it. The factors are those that the sign-off command
applies at its own slow and fast corners.

=========================================  ====================  ==========
Macro's Liberty figure                     scaled 1.12 / 0.88    unscaled
=========================================  ====================  ==========
slow, ``clk`` minimum period               7.315 ns              7.009 ns
slow, ``clk`` insertion (max, rise)        2.325 ns              2.259 ns
slow, largest clock to output              3.475 ns              3.194 ns
fast, ``clk`` insertion (max, rise)        1.068 ns              1.107 ns
fast, largest clock to output              1.540 ns              1.407 ns
=========================================  ====================  ==========

ECO stage on the tile
---------------------

``make eco ECO=empty`` ran the metal-only stage with an empty change on a copy of
the routed tile in 17 s: 0 cells added, 0 nets touched, 0 router markers, and a
final DEF, netlist and SPEF equal to the release's byte for byte. The sign-off
command then refuses the ``[frozen]`` table::

   error run: frozen.start is the final layout itself

so ``make eco`` compares the two DEFs itself, and the ``[frozen]`` items stand as
tool rows in ``signoff/pending``. On a copy with ``spare_inv_0`` moved by one site
(0.48 um), ``[frozen]`` ran and failed as it must::

   FAIL  frozen       16 of 18 items passed
         fail placement: spare_inv_0 (was 56.16 90.72 MX, is 56.64 90.72 MX)

Two trial changes in scratch folders showed the stage's other paths. A metal-only
change wired ``spare_inv_0`` and ``spare_inv_1`` as an inverter pair in front of a
flop's D input: 4 nets touched, 0 router violations, and ``[frozen]`` passed its 9
kept items with ``nets_rerouted`` 5, since the router moved one more net. A change
with cells added one buffer, and ``[frozen]`` passed its 7 items with
``cells_added`` 1. Neither trial is kept in ``eco/``.

Not run here: a change that patches the RTL through the ECO's synthesis, an ECO at
the top level, and the tile's hand-off views rebuilt after an ECO.
