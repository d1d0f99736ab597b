Release 2.2 build
=================

Release 2.2 is commit 092445c: release 2.1's macro with production test (scan capture
through the clock gates' enables, a March C- self-test of the six SRAMs) in release 2.1's
outline and pins, with the top's Metal1 rails taken off the supply ring where they also drop
to a strap (``runs/release_2_2_rails.rst``). It supersedes commit 33ee500, the first commit
released as release 2.2, whose release run is recorded below under Earlier release run.

Release run of commit 092445c
-----------------------------

The commit was cloned into an empty checkout under the project's folder, with ``build/`` a
link to an empty folder, and the run was::

   make -j3 signoff SIGNOFF_FLAGS=--release

It finished with exit code 0 in 22 minutes 5 seconds (1,325 s), with a run of ``.ci/run``
from another clean checkout of the same commit beside it (exit 0, 583 s). The checkout came
out with no file changed. The run rebuilt both levels from the RTL to GDS, the views of both
levels, the ECO drill and the pictures, and then the sign-off command and the project's own
checks on those layouts::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: design, ...
   SIGNOFF PARTIAL tof3_top-selftest (not signed off): 2 passed; not run: lock, ...

The ECO drill runs only the groups that a metal-only change can break, and the self-test
activity's run only power and IR, so PARTIAL is their expected verdict; ``make signoff``
requires both of the latter's checks to say pass in its report.

Figures
-------

===========================================  =====================  ========================
Figure                                       ``tof3_tile``          ``tof3_top``
===========================================  =====================  ========================
Setup slack, slow corner, 8.316 ns           +0.442 ns              +0.777 ns
Hold slack, fast corner                      +0.036 ns              +0.079 ns
Static IR drop, worse rail                   0.037% (limit 1%)      0.315% (limit 2%)
IR drop at the self-test's activity          n/a                    0.689% (limit 2%)
Current density, worst piece                 9.7% of the limit      35.5%; 50.6% at the self-test's activity
Power, sustained workload, typical corner    7.40 mW                58.94 mW (goal 59.01)
Power at the self-test's activity            n/a                    128.1 mW
Synthesized / placed cells, fill apart       22,807 / 26,092        15,056 / 22,093
Die                                          724.32 x 854.28 um     2599.51 x 1999.62 um
Mutants caught, all / control                96.7% / 90%            100% / 90%
===========================================  =====================  ========================

These equal the figures of the recording runs of commit 60b2610's layouts
(``runs/release_2_2_rails.rst``), and ``record`` passed at both levels. Against commit
33ee500's release run below, only the top's IR drop (0.300% and 0.629%) and current density
(60.0%; at the self-test's activity one VSS piece at 100.6%) differ. The SHA-256 of the
eight rebuilt views (``scripts/view_checksums.py``) equal those of the build in the working
checkout, given in the release notes.

The own checks on the same layouts passed: scan shift through all six chains; the capture
check at both levels (top 125 of 126 faults seen, tile 73 of 86, each unseen one on its
level's list with the reason); the four-state reset runs; the unit tests, the 26 SRAM
fault runs among them; ``make bist-cells`` (controller 221 cells, select 192); current
density of the tile, of the top on the sustained workload and of the top at the
self-test's activity, each with no piece over its limit (the accepted list is empty);
flat timing of every group at both corners; the floorplan checks of both levels; OpenROAD's
antenna check and the stricter antenna deck (31 rules, 0 markers); the cell bounds (top
22,093 within 22,704 and 22,764; tile 26,092 within 26,306); and the latency list (20 cycles
on all 1,024 crossings). The mutant survivors are those of the earlier run (top control 92
and 98; tile 27 and control 92 and 97), in ``runs/mutants.rst`` with the test that catches
each.

Earlier release run: commit 33ee500
-----------------------------------

Commit 33ee500 was release 2.1's macro with production test (scan capture
through the clock gates' enables, a March C- self-test of the six SRAMs) in release 2.1's
outline and pins. It was cloned into an empty checkout, with ``build/`` an empty folder,
and the run was::

   make -j3 signoff SIGNOFF_FLAGS=--release

It finished with exit code 0 in 36 minutes 3 seconds. A first start of the release run,
from a checkout placed where the locked limits could not be compared (the tile's run said
``lock`` not applicable), was stopped after 16 minutes and is not counted; a run of
``.ci/run`` from another clean checkout of the same commit ran beside that first start
and passed (15 minutes 39 seconds, exit 0). The checkout came out with one file changed:
``doc/images/tof3_tile.png``, the tile's picture, which the commit still held from
release 2.1's tile layout; the record commit takes the rebuilt one. The run rebuilt both
levels from the RTL to GDS, the views of both levels, the ECO drill and the pictures,
and then the sign-off command and the project's own checks on those layouts::

   SIGNOFF PASS tof3_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tof3_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PARTIAL tof3_top-spare-pair (not signed off): 14 passed; not run: design,
     coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, drc, lvs,
     corners, clocks, sdc, constrained, exceptions, rebuilt, levels, record
   SIGNOFF PARTIAL tof3_top-selftest (not signed off): 2 passed; not run: lock, ...

The ECO drill runs only the groups that a metal-only change can break, and the self-test
activity's run only power and IR, so PARTIAL is their expected verdict; ``make
signoff`` requires both of the latter's checks to say pass in its report.

Figures of that run
~~~~~~~~~~~~~~~~~~~

===========================================  =====================  ========================
Figure                                       ``tof3_tile``          ``tof3_top``
===========================================  =====================  ========================
Setup slack, slow corner, 8.316 ns           +0.442 ns              +0.777 ns
Hold slack, fast corner                      +0.036 ns              +0.079 ns
Static IR drop, worse rail                   0.037% (limit 1%)      0.300% (limit 2%)
IR drop at the self-test's activity          n/a                    0.629% (limit 2%)
Power, sustained workload, typical corner    7.40 mW                58.94 mW (goal 59.01)
Power at the self-test's activity            n/a                    128.1 mW
Synthesized / placed cells, fill apart       22,807 / 26,092        15,056 / 22,093
Die                                          724.32 x 854.28 um     2599.51 x 1999.62 um
Mutants caught, all / control                96.7% / 90%            100% / 90%
===========================================  =====================  ========================

Release 2.1's figures, from its release run, were: setup +0.279 and +0.545 ns, hold
+0.073 and +0.084 ns, IR 0.043% and 0.286%, power 7.49 and 53.06 mW (57.855 mW with the
SRAMs' access power, ``runs/power_trace_2_1.rst``), cells 22,615 / 25,782 and 13,925 /
20,994. The figures equal those of the recording runs (``runs/release_2_2_closure.rst``)
and ``record`` passed at both levels. The SHA-256 of the eight rebuilt views
(``scripts/view_checksums.py``) equal those of the build in the working checkout, given
in the release notes.

The latency list of the sustained run (``scripts/latency_list.py``) gave 20 cycles on
all 1,024 crossings, and the bench 3.000 cycles per decision. The mutant survivors (top
control 92 and 98; tile 27 and control 92 and 97) are in ``runs/mutants.rst`` with the
test that catches each.

The own checks on the same layouts passed: scan shift through all six chains (tile
2,566 flops; top 1,194 top flops ahead of each tile and 88 on ``cfg_clk``); the capture
check at both levels (top 125 of 126 faults seen, tile 73 of 86, each unseen one on its
level's list with the reason); the four-state reset runs on RTL and netlists; the unit
tests, the 26 SRAM fault runs among them; ``make bist-cells`` (controller 221 cells, 4,650
um2; select 192 cells, 1,698 um2); current density of the tile (worst 9.7% of its limit)
and of the top on the sustained workload (60.0%); flat timing of every group at both
corners (least setup +0.442 ns in the tile group at the slow corner, least hold +0.079 ns
in the top's own group at the fast corner); the floorplan, pin, scan and spare targets of
both levels; OpenROAD's antenna check of the final top (0 violations); the stricter
antenna deck (31 rules, 0 markers); the cell bounds (top 22,093 within 22,704 and 22,764;
tile 26,092 within 26,306); the top's empty share (5.9%); and the latency list.

Missed: current density at the self-test's activity. The check on that run's currents
failed on one VSS Metal1 piece, (108.41, 1013.57) to (108.64, 1012.66) um, at 0.161 mA
against 0.160 mA (VDD worst 93.9%), and ``scripts/em_accept.py`` passed the step only
because that piece is on ``tests/em_accepted_selftest.txt`` with its reason (README).

Cells by kind (``scripts/cell_kinds.py``), placed in the final DEF:

============================  ===========  ===========
Kind                          Tile placed  Top placed
============================  ===========  ===========
logic                         19,724       10,192
flops                         2,566        4,864
tie cells                     2            607
clock tree                    658          937
scan enable tree              0            709
port buffers                  359          489
repair and hold buffers       2,362        3,916
antenna diodes                21           43
spares and their ties         400          336
all, fill apart               26,092       22,093
synthesized                   22,807       15,056
============================  ===========  ===========
