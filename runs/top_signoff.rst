Top sign-off and flat timing
============================

Whole sign-off of ``tof_top`` on the routed top of commit 2859739 (``make
top-routed``, 4 threads), judged by ``signoff run signoff/tof_top.toml --record``
into build/signoff_top_full, after the tile's run had passed::

   SIGNOFF PASS tof_top: 30 passed

The first whole run failed structure (a dead ``scan_out[4]`` net gave the port two
drivers), electrical (ports without buffers), equiv and rtl (the tiles' scan inputs
compared against the synthesized wiring), crossings (a shift-mode reset entry that
matched nothing), drc (one NW.b1 marker where a flipped row sat 2 um from an SRAM)
and levels. Each was fixed at its cause: the scan stage removes unread nets, every
port gets a buffer, the tiles' scan inputs are listed as inserted, the entry was
dropped, and rows keep 4 um from every macro edge.

=============================  ===========================
Figure                         Result
=============================  ===========================
setup slack, slow              +1.044 ns
hold slack, fast               +0.080 ns
clock latency / skew           1.83 ns / 0.24 ns
placed cells (no fill)         21,625
global-route overflow          0
router violations, DRC         0, 0
power, IR drop                 48.7 mW, 0.28%
current density, worst         49.1% of limit (Metal1 in a cell pin)
=============================  ===========================

Flat timing with the tiles expanded (``make flat-timing`` on the sign-off netlists
and parasitics) meets every group at both corners. Worst setup at slow and hold at
fast: broadcast +3.406 / +0.226 ns, gather +3.189 / +0.242 ns, tile +0.408 /
+0.112 ns, top +1.217 / +0.083 ns. The scan shift check passes all five chains
(2,832, 2,831, 2,831, 2,832 and 88 flops) on the routed netlists.
