Release 2.0 build
=================

Release 2.0 is commit 781a84d, the three-lane macro ``tof3_top`` with its tile
``tof3_tile``. We cloned it into an empty checkout, with ``build/`` an empty folder, and
ran::

   make -j3 signoff SIGNOFF_FLAGS=--release

It finished with exit code 0 in 38 minutes 36 seconds, with a run of ``.ci/run`` from
another clean checkout of the same commit beside it (12 minutes 42 seconds, exit 0).
The checkout came out unchanged (``git status`` empty). The run rebuilt both levels
from the RTL to GDS, the views of both levels, the ECO drill and the pictures, and then
the sign-off command and the project's own checks on those layouts::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: design,
     coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, drc, lvs,
     corners, clocks, sdc, constrained, exceptions, rebuilt, levels, record

The ECO drill runs only the groups that a metal-only change can break, by its
settings, so PARTIAL is its expected verdict, as in release 1.2.

Figures
-------

===========================================  =====================  =====================
Figure                                       ``tof3_tile``          ``tof3_top``
===========================================  =====================  =====================
Setup slack, slow corner, 8.316 ns           +0.191 ns              +0.992 ns
Hold slack, fast corner                      +0.070 ns              +0.044 ns
Static IR drop, worse rail                   0.039% (limit 1%)      0.287% (limit 2%)
Power, sustained workload, typical corner    7.92 mW                54.73 mW (goal 60)
Synthesized / placed cells, fill apart       22,895 / 26,306        14,134 / 21,097
Die                                          756.00 x 858.06 um     2702.70 x 2079.00 um
Mutants caught, all / control                93.3% / 90%            96.7% / 75%
===========================================  =====================  =====================

The tile's worst setup path runs from ``vx_first`` into the clock gate of lane 1's
vertex register, and the top's from ``g_lane[1].u_lane_mem.table_q[62]`` to the table
address register of the same lane. The latency list of the sustained run
(``scripts/latency_list.py``) gave 20 cycles on all 1,024 crossings, and the bench 3.000
cycles per decision. The survivors of the mutant draws (top 25 and control 92, 93, 97, 105 and 110; tile 9
and 28 and control 92 and 97) are listed in the mutant record with the test that
catches each or the reason that none can. With the release bars the tile is judged by
the project bench alone (93.3% and 90%, bars 85% and 70%).

The own checks on the same layouts passed: scan shift through all six chains (tile
2,839 flops; top 1,159, 1,158, 1,158 and 1,159 top flops ahead of each tile and 88 on
``cfg_clk``), the four-state reset runs on RTL and netlists, the unit tests and their
fault runs, current density (tile worst 11.2% of its limit, top 53.9%), flat timing of
every group at both corners (least setup +0.379 ns in the tile group at the slow
corner, least hold +0.044 ns in the top group at the fast corner), the floorplan, pin,
scan and spare targets of both levels, OpenROAD's antenna check of the final top (0
violations), the stricter antenna deck (31 rules, 0 markers), the placed-cell bound
(21,097 within 1.512 times 14,134, 21,370) and the latency list.

Cells by kind (``scripts/cell_kinds.py``), synthesized as the floorplan DEF holds them
and placed in the final DEF, beside the plan's sizes and the first-synthesis trial at
three lanes (run of commit dfc056f):

============================  ===========  ===========  ===========  ===========
Kind                          Tile synth.  Tile placed  Top synth.   Top placed
============================  ===========  ===========  ===========  ===========
logic                         20,054       19,542       9,410        9,412
flops                         2,839        2,839        4,722        4,722
tie cells                     2            2            2            613
clock tree                                 544                       908
scan enable tree                           0                         680
port buffers                               360                       489
repair and hold buffers                    2,596                     3,871
antenna diodes                             23                        66
spares and their ties                      400                       336
all, fill apart               22,895       26,306       14,134       21,097
plan                          16,000                    12,000
three-lane trial              23,077                    15,975
============================  ===========  ===========  ===========  ===========

Power by group of the top (``scripts/power_groups.py``), beside release 1.2's release
run (its tile named ``tof3_tile`` in a copy of its table, so that the script reads it):

======================  ===========  ===========
Group                   2.0 (mW)     1.2 (mW)
======================  ===========  ===========
tiles                   31.70        25.41
registers               13.88        11.93
clock network           7.15         5.48
repair buffers          0.69         0.70
SRAMs                   0.64         0.74
combinational logic     0.42         0.35
spare and port cells    0.26         0.25
macro                   54.73        44.86
======================  ===========  ===========

Views
-----

``scripts/view_checksums.py`` in the release checkout printed the checksums that the
release notes give. A build of the same commit's flow in the working checkout gave the
same eight. The committed text views equal the built ones (sign-off's ``rebuilt``).

Not run
-------

The DRC density rules (reported as not checked), the kit's extra DRC rules (not run on a
release of over 10,000 cells) and metal fill, which are left to the chip. Release 1.2
was not rebuilt; its limits and bench are no longer locked, so a rebuild fails the lock
check against today's lock.
