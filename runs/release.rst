Release 1.0 build
=================

Release 1.0 is commit 8087a90. We cloned it into an empty checkout, with ``build/``
an empty folder, and ran::

   make -j3 signoff SIGNOFF_FLAGS=--release

which builds both levels from the RTL to GDS at 4 threads a stage, runs the sign-off
command on the tile and then the macro with the release bars, the empty change in
``eco/``, the stricter antenna deck and the project's own checks. It ended with exit
0 after 24 minutes 27 seconds of wall time. Every figure below comes from that run.
Afterwards the checkout had no change against the commit, so the latency list,
both pictures and the committed views came out equal to the committed ones, and the
record check found every main figure within 2% of ``runs/signoff.csv``.

Sign-off
--------

From the summaries of ``build/signoff_tile_full`` and ``build/signoff_top_full``::

   SIGNOFF PASS tof_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof_top: 32 passed; not applicable: frozen, faults
   SIGNOFF OPEN tof_tile-eco-empty (not signed off): 28 passed; open: frozen, goals,
     faults; not applicable: macros, rebuilt, levels

Both level runs were judged by the release bars, with lock, rebuilt, goals (the die
area at the outline fixed at RTL freeze), levels (the top) and record in.

==============================  ==================  ==================
Figure                          tof_tile            tof_top
==============================  ==================  ==================
setup slack, slow, func         +0.373 ns           +1.002 ns
hold slack, fast, func          +0.057 ns           +0.081 ns
clock latency / skew            0.874 / 0.077 ns    1.913 / 0.139 ns
static IR drop, worst rail      0.047%              0.249%
power, sustained workload       6.35 mW             49.28 mW
DRC, router violations          0, 0                0, 0
synthesized cells               15,300              12,278
placed cells, fill apart        17,422              21,883
line / branch coverage          100% / 92.3%        100% / 98.4%
mutants caught (all / control)  96.7% / 90.0%       93.3% / 75.0%
==============================  ==================  ==================

The tile's mutant figures are those of the project bench alone, which is what binds
at a release. With the tile bench that its configuration names as an extra bench the
tile catches 100% of the control mutants (``runs/mutants.rst``).

The empty change is open only on the items that the sign-off command does not run on
a DEF equal to its start. They stand as tool rows in ``signoff/pending``, and
``make eco`` found the change's DEF equal to the tile's byte for byte.

Own checks
----------

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
scan shift, tile                           1 chain of 1,910 flops, 0 mismatches
scan shift, macro                          5 chains of 2,832, 2,831, 2,831, 2,832 and 88
                                           flops, 0 mismatches
four-state reset                           12 runs (RTL, tile and macro netlists), control
                                           outputs known from cycle 0
unit tests                                 reset upset (48 cases), SRAM inputs under reset
                                           (480 resets), bank upsets, tile at its ports
current density, worst                     tile 13.9%, macro 47.6% of the limit (Metal1)
floorplan, scan and spare targets          met at both levels, farthest spare 186 um in
                                           the tile and 802 um at the top
stricter antenna deck, macro GDS           31 rules, 0 markers
latency, sustained run                     1,024 crossings, minimum 20, maximum 20 cycles
=========================================  ==============================================

Flat timing of the whole macro with the tiles expanded, on the sign-off netlists and
parasitics, worst setup at slow and hold at fast (``build/flat/summary.txt``):

=================  ==========  ==========  ==========
Group              Endpoints   Setup (ns)  Hold (ns)
=================  ==========  ==========  ==========
broadcast          664         +3.420      +0.247
gather             211         +2.795      +0.244
input              285         +1.095      +0.110
output             90          +2.824      +0.122
reset              14          +6.626      none
register_port_in   42          +27.135     +0.164
register_port_out  33          +27.029     +0.256
sram_write         302         +5.546      +0.143
sram_read          256         +1.338      +1.515
tile_in            1,376       +1.235      +0.435
tile               15,048      +0.480      +0.123
top                8,516       +1.018      +0.081
clock_gate         131         +2.903      +0.291
=================  ==========  ==========  ==========

Placed cells by kind
--------------------

``scripts/cell_kinds.py`` on each level's routed DEF, fill and macros apart:

=========================  ========  ========
Kind                       Tile      Top
=========================  ========  ========
logic                      13,104    8,031
flops                      1,910     3,774
clock tree                 430       662
scan enable tree           0         546
repair and hold buffers    1,435     6,383
port buffers               259       385
antenna diodes             26        986
tie cells                  2         828
spares and their ties      256       288
placed cells               17,422    21,883
=========================  ========  ========

The whole macro has 4 x 17,422 + 21,883 = 91,571 placed cells, against 73,478
synthesized (4 x 15,300 + 12,278) and the requirements' estimate of about 76,000.
The top grows by 9,605 cells from synthesis: 6,383 repair buffers (5,477 from setup
repair, 478 for hold), 986 antenna diodes (953 at the tile ports), 826 tie cells
beside the four SRAMs for their constant inputs, the scan enable tree of 546
buffers, 385 port buffers and 288 spare cells with their ties.

Not run
-------

The ``[frozen]`` check of the empty change, for the reason above. The DRC density
rules, which the sign-off command reports as not checked at the top.
