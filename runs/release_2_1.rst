Release 2.1 build
=================

Release 2.1 is commit 0f90628, release 2.0's three-lane macro in the 5.198 mm2 outline
of the area recovery. We cloned it into an empty checkout, with ``build/`` an empty
folder, and ran::

   make -j3 signoff SIGNOFF_FLAGS=--release

It finished with exit code 0 in 32 minutes 46 seconds, with a run of ``.ci/run`` from another clean
checkout of the same commit beside it (11 minutes 59 seconds, exit 0). The checkout came out unchanged
(``git status`` empty). The run rebuilt both levels from the RTL to GDS, the views of
both levels, the ECO drill and the pictures, and then the sign-off command and the
project's own checks on those layouts::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: design,
     coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, drc, lvs,
     corners, clocks, sdc, constrained, exceptions, rebuilt, levels, record

The ECO drill runs only the groups that a metal-only change can break, by its
settings, so PARTIAL is its expected verdict, as in releases 1.2 and 2.0.

Figures
-------

===========================================  =====================  =====================
Figure                                       ``tof3_tile``          ``tof3_top``
===========================================  =====================  =====================
Setup slack, slow corner, 8.316 ns           +0.279 ns              +0.545 ns
Hold slack, fast corner                      +0.073 ns              +0.084 ns
Static IR drop, worse rail                   0.043% (limit 1%)      0.286% (limit 2%)
Power, sustained workload, typical corner    7.49 mW                53.06 mW (goal 54.73)
Synthesized / placed cells, fill apart       22,615 / 25,782        13,925 / 20,994
Die                                          724.32 x 854.28 um     2599.51 x 1999.62 um
Mutants caught, all / control                93.3% / 90%            96.7% / 75%
===========================================  =====================  =====================

Release 2.0's figures, from its release run, were: setup +0.191 and +0.992 ns, hold
+0.070 and +0.044 ns, IR 0.039% and 0.287%, power 7.92 and 54.73 mW, cells 22,895 /
26,306 and 14,134 / 21,097, dies 756.00 x 858.06 and 2702.70 x 2079.00 um. The top's
setup slack fell by 0.45 ns, because setup repair now works only on failing paths and
leaves no slack in hand; it is still 6.6% of the period.

The latency list of the sustained run (``scripts/latency_list.py``) gave 20 cycles on
all 1,024 crossings, and the bench 3.000 cycles per decision. The survivors of the
mutant draws (top 25 and control 92, 93, 97, 105 and 110; tile 9 and 28 and control
92 and 97) are listed in the mutant record with the test that catches each or the reason
that none can. Top mutant 9, which survived the recording run, was caught in this one.
With the release bars both levels are judged by the project bench alone.

The own checks on the same layouts passed: scan shift through all six chains (tile
2,566 flops; top 1,159, 1,158, 1,158 and 1,159 top flops ahead of each tile and 88 on
``cfg_clk``), the four-state reset runs on RTL and netlists, the unit tests and their
fault runs, current density (tile worst 11.7% of its limit, top 57.6%), flat timing of
every group at both corners (least setup +0.410 ns in the tile group at the slow
corner, least hold +0.086 ns in the output group at the fast corner), the floorplan,
pin, scan and spare targets of both levels, OpenROAD's antenna check of the final top
(0 violations), the stricter antenna deck (31 rules, 0 markers), the cell bounds (top
20,994 within 21,097 and within 1.512 times 13,925, 21,054; tile 25,782 within
26,306), the top's empty share (5.89%, under 5.97%) and the latency list.

Cells by kind (``scripts/cell_kinds.py``), synthesized as the floorplan DEF holds them
and placed in the final DEF, beside release 2.0's release run:

============================  ===========  ===========  ===========  ===========
Kind                          Tile synth.  Tile placed  Top synth.   Top placed
============================  ===========  ===========  ===========  ===========
logic                         20,047       19,577       9,201        9,203
flops                         2,566        2,566        4,722        4,722
tie cells                     2            2            2            611
clock tree                                 601                       890
scan enable tree                           0                         680
port buffers                               360                       489
repair and hold buffers                    2,254                     4,024
antenna diodes                             22                        39
spares and their ties                      400                       336
all, fill apart               22,615       25,782       13,925       20,994
release 2.0                   22,895       26,306       14,134       21,097
============================  ===========  ===========  ===========  ===========

The top's repair and hold buffers grew from 3,871 to 4,024 and its clock tree fell
from 908 to 890 cells; the hold buffers on the input pins that remain (290 at global
route) come from the input stage's distance to the clock pin (the area trials record).

Power by group of the top (``scripts/power_groups.py``), beside release 2.0's release
run:

======================  ===========  ===========
Group                   2.1 (mW)     2.0 (mW)
======================  ===========  ===========
tiles                   29.97        31.70
registers               13.92        13.88
clock network           6.94         7.15
repair buffers          0.92         0.69
SRAMs                   0.64         0.64
combinational logic     0.40         0.42
spare and port cells    0.27         0.26
macro                   53.06        54.73
======================  ===========  ===========

Views
-----

``scripts/view_checksums.py`` in the release checkout printed the checksums that the
release notes give. A build of the same flow in the working checkout gave the same eight. The committed text views equal the built ones
(sign-off's ``rebuilt``).

Not run
-------

The DRC density rules (reported by the sign-off command as not checked at both levels)
and metal fill, which are left to the chip. Release 2.0 was not rebuilt for this
release.
