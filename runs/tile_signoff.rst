Tile sign-off
=============

Whole sign-off of ``tof_tile`` at commit 9a28b84, routed with the flow's stages
after placement (``make handoff gds``, 4 threads) and judged by
``signoff run signoff/tof_tile.toml --record`` into build/signoff_tile_record.

Every check that applies passed but ``record``, which had no earlier row to compare
with. That run wrote runs/signoff.csv. A second whole run on the same layout, at
commit 51a6a24 (no change to the tile's RTL, constraints or flow), compared its
figures with that file and passed::

   SIGNOFF PASS tof_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The first run's lines:

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL tof_tile (not signed off): 27 passed; failed: record

=============================  ===========================
Figure                         Result
=============================  ===========================
setup slack, slow (func)       +0.386 ns
hold slack, fast (func)        +0.069 ns
clock latency / skew           1.06 ns / 83 ps
port skew                      48 ps
placed cells (no fill)         17,223
utilization                    62.2%
router violations, DRC         0, 0
power (workload), IR drop      6.29 mW, 0.054%
lines / branches covered       100% / 92.3%
mutants caught                 93.3% (control 90%)
=============================  ===========================

The stages before sign-off, all at the flow's constraints (``scan_en`` free):

=========  ======================  ===========  ===========  ====================
Stage      Slow setup / hold (ns)  Fast setup   Fast hold    Note
=========  ======================  ===========  ===========  ====================
cts        +0.272 / +0.224         +1.278       +0.055       424 tree buffers
groute     +0.221 / +0.258         +1.285       +0.068       overflow 0
antenna    +0.218 / +0.257         +1.284       +0.068       3 nets, 5 diodes
final      +0.331 / +0.245         +1.342       +0.071       0 router markers
=========  ======================  ===========  ===========  ====================

The worst setup path of the functional mode runs from the E1 difference ``dz`` to
the E2 radicand in lane 1. The worst hold path is ``cf_wz[0]`` into the tile's
input register at the fast corner. Global routing kept 35% of Metal2's tracks and
85% of those on Metal3 and Metal4, which left the tightest cell at 94% and no
overflow. Not checked by sign-off: density (not asked for by a block), and the
tile's Metal5 straps for electromigration, which only the top's analysis feeds.
