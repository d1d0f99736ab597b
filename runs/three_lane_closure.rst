Three-lane closure
==================

The first routed top (the "Three-lane first pass" record) met timing in sign-off but
held 22,771 placed cells, fill apart, against 14,134 synthesized (1.611). Release 1.2's
ratio was 1.511 (16,450 to 10,884, counted the same way by ``scripts/cell_kinds.py
--synthesized``), so the bound is 1.512 times the synthesized cells, 21,370. Its repair
buffers, 5,174 against release 1.2's 3,096, were traced by ``make top-causes``::

   repair buffers: 5174
     place, slew    2627      cts, setup     747      groute, fanout   529
     groute, hold    349      cts, hold      318      place, fanout    230
   by path group
     internal 2372   into SRAMs 1027   broadcast 591   out of SRAMs 512   reset 456

Two causes stood out. After the clock tree, setup repair put 407 buffers on the SRAMs'
outputs, one or more on each of the 64 ``A_DOUT`` bits of all six SRAMs, because the
capture flops had spread along the 784 um strips away from their pins. Hold repair then put 667
buffers on the short paths, 426 of them into the SRAMs, whose input hold is about
1.05 ns and whose clocks came only 0.7 ns ahead of the strips' flops.

All trials ran ``make TOP_OUT=build/exp_top top-groute`` on the same synthesis, 4
threads. Cells are placed cells, fill apart, after global-route repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the first pass
     - Cells
     - Overflow
     - Setup slow / hold fast (ns)
   * - first pass
     - density 0.5, SRAM lead 0.7 ns, tie bins 40 um
     - 22,743
     - 6
     - +0.689 / +0.068
   * - A
     - placement density 0.6
     - 21,552
     - 89
     - +0.482 / +0.062
   * - B
     - as A, and the flops at the SRAMs' pins held in their strips
     - 21,552
     - 27,328, failed
     - n/a
   * - C
     - repair's slew bound 1.5 ns, density 0.5
     - 23,153
     - 33
     - +0.130 / +0.059
   * - D
     - density 0.6, SRAM lead 1.0 ns, tie bins 80 um
     - 21,031
     - 77
     - +0.594 / +0.071

Trial A packed the capture flops nearer their pins: setup repair after the tree fell
from 747 buffers to 9, but hold repair rose to 1,140, since the shorter wires sped up
the paths into the SRAMs. Trial B held every flop on an SRAM pin's net inside its
lane's strip (an inclusive region). The capture flops then pulled their decoders' wires
with them, 2,484 nets had to cross into the input section over 1,891 tracks, and global
routing failed. Trial C let repair leave slews up to 1.5 ns instead of 1 ns. Slower
edges cost setup, and repair added more buffers than it saved. Trial D kept A's density
and clocked the SRAMs 1.0 ns ahead of their strips, which covers most of their input
hold and gives the read path the same time. Hold buffers into the SRAMs fell away, and
the shared tie cells of the SRAMs' constant pins were gathered in bins of 80 um, within
the fanout limit of eight, so 1,239 pins take 198 ties instead of 252.

Routed (``make TOP_OUT=build/exp_top top-gds top-antenna-check``), trial D read setup
+0.929 ns and hold +0.027 ns in the flow, 0 DRC markers, and::

   placed cells, fill apart      21097
   synthesized cells             14134
   placed over synthesized       1.493
   PASS 21097 placed cells, within 1.512 times the 14134 synthesized (21370)

Trials B and C were undone. D became the flow.
