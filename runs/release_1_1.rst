Release 1.1 build
=================

Release 1.1 is commit 45112ba. We cloned it into an empty checkout, with
``build/`` an empty folder, and ran::

   make -j3 signoff SIGNOFF_FLAGS=--release

which builds both levels from the RTL to GDS as release 1.0 at 4 threads a stage,
applies the change of release 1.1 by the ECO stage (``eco/delayed_veto``), runs the
sign-off command on the tile and then on the changed macro with the release bars, the
stricter antenna deck and the project's own checks. It ended with exit 0 after
21 minutes 11 seconds of wall time. Every figure below comes from that run. Afterwards the
checkout had no change against the commit, so the latency list, the pictures and the
committed views came out equal to the committed ones, and the record check found every
main figure within 2% of ``runs/signoff.csv``. The change itself is recorded in
``runs/release_1_1_change.rst``.

An earlier run of commit ed2b400 gave the same results in 24 minutes 34 seconds, but
its GDS headers carried the date of the merge, so its GDS checksums could not be
repeated. The release commit writes the GDS without dates, and that is its only
difference.

Sign-off
--------

From the summaries of ``build/signoff_tile_full`` and ``build/signoff_top_full``::

   SIGNOFF PASS tof_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof_top-delayed-veto: 34 passed

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed

Both runs were judged by the release bars. The changed macro's run compares its layout
with release 1.0's routed top, rebuilt in the same run, and holds the ports, pins, pin
order, outline, placement, base layers, clock tree and TopMetal layers equal to it. Its
goals, beside the limits' bench and die-area goals, bound the cells added and moved at 0
and the nets rerouted at 33, and its fault moves a used spare by one site, which ``[frozen]`` catches. Equivalence
compares the changed netlist with the synthesis of the release 1.1 RTL.

==============================  ==================  ==================
Figure                          tof_tile            tof_top, 1.1
==============================  ==================  ==================
setup slack, slow, func         +0.373 ns           +1.002 ns
hold slack, fast, func          +0.057 ns           +0.081 ns
clock latency / skew            0.874 / 0.077 ns    1.913 / 0.139 ns
static IR drop, worst rail      0.047%              0.249%
power, sustained workload       6.35 mW             49.28 mW
DRC, router violations          0, 0                0, 0
synthesized cells               15,300              12,313
placed cells, fill apart        17,422              21,883
cells added, moved, removed     n/a                 0, 0, 0
nets rerouted                   n/a                 33
line / branch coverage          100% / 92.3%        100% / 98.5%
mutants caught (all / control)  96.7% / 90.0%       96.7% / 75.0%
==============================  ==================  ==================

The power is that of the sustained workload with CTRL[2] at 0, as in release 1.0.

Own checks
----------

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
scan shift, tile                           1 chain of 1,910 flops, 0 mismatches
scan shift, macro                          5 chains of 2,832, 2,831, 2,831, 2,832 and 88
                                           flops, 0 mismatches, on the changed netlist
four-state reset                           12 runs (RTL, tile and macro netlists, the
                                           changed one with the new flops), control
                                           outputs known from cycle 0
unit tests                                 reset upset (48 cases), SRAM inputs under reset
                                           (480 resets), bank upsets, tile at its ports
current density, worst                     tile 13.9%, macro 47.6% of the limit (Metal1)
floorplan, pin, scan and spare targets     met at both levels; 505 of 505 top pins and 260
                                           of 260 tile pins as assigned; 14 spares used
                                           and 202 still tied; farthest unused spare
                                           186 um in the tile and 820 um at the top
stricter antenna deck, macro GDS           31 rules, 0 markers
timing of the change's nets                worst setup +2.324 ns (slow), hold +0.228 ns
                                           (fast), no miss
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
output             90          +2.824      +0.121
reset              14          +6.626      none
register_port_in   42          +27.135     +0.164
register_port_out  33          +27.029     +0.256
sram_write         302         +5.546      +0.143
sram_read          256         +1.338      +1.515
tile_in            1,376       +1.234      +0.437
tile               15,048      +0.480      +0.123
top                8,522       +1.018      +0.081
clock_gate         131         +2.903      +0.291
=================  ==========  ==========  ==========

The top group has six endpoints more than in release 1.0, the three new flops' data and
reset pins. The farthest spare of a kind grew from 802 to 820 um, because the used
spares no longer count.

Not run
-------

The DRC density rules, which the sign-off command reports as not checked at the top. A
scan test of the veto's three flops, which are outside the chains (design review row V1).
The release 1.0 configuration (``make signoff-base``), whose bench runs in CI.
