Timing plan of release 2.4
==========================

Release 2.4 is release 2.3 closed at a speed grade 10% above the operating clock: setup met
at 132.26 MHz (7.560 ns) at the slow corner with 5% OCV and the 250 ps setup uncertainty,
in functional mode, at both levels and in the flat timing run. The operating clock stays
120.24 MHz, so the grade is a slack of at least 0.756 ns at 8.316 ns. The port budgets are
absolute times, so the two statements are the same. The function, latency (20 cycles),
outline, pins and hand-off SDC stay release 2.3's. The grade is a margin for dose and aging
that the kit's corners do not model. We make no claim of how much dose slows the cells.

This plan was written from release 2.3's routed layouts before any change, and corrected
after its review (rows SP1 to SP8 of the design review) before the first trial.

What was run
------------

- Release 2.3's release run (commit 67db899, from an empty build folder, the run that
  release 2.3's records name). Its sign-off folders were read again here.
- ``scripts/speed_paths.py --timing RUN/timing/func/slow_1p08V_125C`` on the tile's and
  the top's sign-off runs. It loads the run's own layout, Liberty, parasitics and SDC in
  OpenROAD, one corner alone, and lists the worst path of every endpoint under a bound
  (``scripts/speed_paths.tcl``), grouped by class. The worst slack equals sign-off's at
  both levels (tile +0.442 ns, top +0.908 ns).
- ``make stage-slack`` on the tile: the flow's own estimate of the same endpoints at
  placement, after the clock tree, at global route and on the routed layout
  (``flow/stage_slack.tcl``).
- The flat timing summary of the same release run (``make flat-timing``).

Tile, by path class
-------------------

141 endpoints of the tile are under +0.756 ns. They fall in five classes. The share of
the worst path's delay is from the launch register's clock pin to the data pin. The skew
is the capture clock's arrival less the launch clock's.

.. list-table:: Tile classes at func/slow, release 2.3
   :header-rows: 1

   * - Class
     - Endpoints under +0.756
     - Worst slack (ns)
     - Depth (cells, of them buffers)
     - Cell / wire (ns)
     - Skew (ns)
   * - E2 radicand (``radicand_sum``)
     - 7
     - +0.442
     - 41 (4)
     - 6.709 / 0.015
     - -0.116
   * - Input port ``vx_first``
     - 114
     - +0.451
     - 8 (7, with the port buffer)
     - 1.165 / 0.030
     - port
   * - E10 weighted tree and low half of the final adder
     - 7
     - +0.473
     - 44 (2)
     - 6.796 / 0.024
     - -0.118
   * - E9 squares (``square_dt``)
     - 10
     - +0.498
     - 42 (4)
     - 6.813 / 0.017
     - -0.114
   * - E3 to E8 root steps (``isqrt_pipe``)
     - 3
     - +0.658
     - 37 (6)
     - 6.521 / 0.024
     - -0.106

The other classes of the tile clear the grade: E11 (high half, shift and saturation)
+0.796 ns, the partial-result outputs +0.940 ns, the reset's recovery checks +1.071 ns,
E8 +1.104 ns, the other inputs +1.218 ns or more, ``tile_best`` +2.120 ns, E1 +2.717 ns,
the clock-gate enables +6.452 ns and scan shift +32.1 ns (its 40 ns clock).

**Causes.** The four datapath classes share one cause. Wire is under 0.03 ns of each
path. About 4.5 ns of the 6.7 ns is the carry-propagate adder after the carry-save tree,
which synthesis mapped as a carry chain of ``a21o``, ``a21oi`` and ``nor2`` cells (on the
E2 path, about 27 such cells from 3.4 ns to 8.2 ns). Every cell on these paths has drive 1.
Synthesis was given the operating period, which the chain meets, so it had no reason to
build a faster adder. The flow's setup repair saw +0.35 ns against its 0.05 ns margin and
did nothing. Each datapath stage also loses 0.106 to 0.118 ns to the clock. Its launch registers sit
behind a different clock gate from its capture registers, so about 1.16 ns of clock path
lies below their common point, and the 5% derate on each side of it gives that figure.
It is not the tree's skew, which is bounded at 0.15 ns.

``vx_first`` is the load enable of the 204 photon register bits in ``tile_in`` (68 a lane),
114 of them under the grade. Its path is the port buffer (``buf_8``), five more levels of
inverters and buffers of drive 4 and 2 (0.81 ns), and the register's enable mux
(``a22oi_1`` and ``inv_1``, 0.26 ns). A fanout-8 tree over 204 loads needs three levels
and about 31 buffers, about 0.45 ns. The 6.0 ns budget of the top's wire
is kept (see below), so the fix is inside the tile.

Top, by path class
------------------

No endpoint of the top is under +0.756 ns. Its worst is +0.908 ns.

.. list-table:: Top classes at func/slow, release 2.3 (worst path each)
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Depth
     - Cell / wire (ns)
     - Skew (ns)
   * - SRAM address and write data (``lane_mem`` scrub and table writes)
     - +0.908
     - 25
     - 5.853 / 0.196
     - -0.331
   * - Cluster merge
     - +1.006
     - 34
     - 6.209 / 0.030
     - -0.251
   * - Clock-gate enables (``u_table_gate``)
     - +1.010
     - 20
     - 5.351 / 0.251
     - -0.899
   * - SRAM reads (flat group ``sram_read``)
     - +1.114
     - 2
     - 0.336 / 0.179
     - +0.864
   * - Reduction
     - +1.196
     - 43
     - 6.011 / 0.026
     - -0.168

The flat run's groups at the slow corner: broadcast +4.136 ns, gather +5.539, input ports
+1.638, output ports +2.894, reset +6.533, register port +28.46, SRAM writes +4.998, SRAM
reads +1.114, paths into a tile +2.322, the top's own +0.907, clock-gate enables +1.009,
and the tile's own +0.442. Only the tile's own group is under the grade. The crossings'
bounds (register port to core) are set_max_delay bounds and have +28 ns.

The top needs no change for the grade. Its risk is the new tile: the tile's clock pin
capacitance and insertion delay move the top's tree, and the top is laid out again on the
new views. Its margin over the grade is 0.152 ns.

Port budgets
------------

The tile keeps 6.0 ns of the 8.316 ns period for the top's wire on every data port, and
4.5 ns on the reset. The flat run reads the broadcast group (top register to tile
register through ``vx_*``) at +4.136 ns, so the top uses much less than its budget. The
budgets stay as they are. Loosening the tile's side would only hide the ``vx_first`` tree,
which is the tile's fault.

The flow's estimate beside sign-off
-----------------------------------

.. list-table:: Setup slack of each class's worst endpoint (ns), tile, slow corner
   :header-rows: 1

   * - Endpoint
     - Placement (ideal clock)
     - Clock tree
     - Global route
     - Routed (flow)
     - Sign-off
   * - E2 ``radicand_e2[28]``
     - +0.662
     - +0.430
     - +0.357
     - +0.436
     - +0.442
   * - ``vx_first`` to ``r2_q[7]``
     - +0.826
     - +0.461
     - +0.399
     - +0.472
     - +0.451
   * - E10 ``low_carry_e10``
     - +0.513
     - +0.359
     - +0.364
     - +0.451
     - +0.473
   * - E9 ``dt_square_e9[31]``
     - +0.650
     - +0.363
     - +0.401
     - +0.499
     - +0.498
   * - Root ``g_step[7]`` ``rem_q[5]``
     - +1.116
     - +0.943
     - +0.484
     - +0.686
     - +0.658
   * - E11 ``result_chi2[11]``
     - +0.870
     - +0.739
     - +0.697
     - +0.821
     - +0.796

On the routed layout the flow's figures are within 0.03 ns of sign-off's. After the tree
they stray both ways (root step +0.285 ns, E9 -0.135 ns), and global route reads 0.05 to
0.17 ns worse than sign-off on every class. Placement, on the ideal clock, reads up to
0.458 ns better (the root step). A trial is therefore judged at global route, where a
class at +0.756 ns or more should keep it at sign-off.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Row
     - Class
     - Fix at the cause
     - Expected gain
     - Cost
   * - S1
     - E2, E9, E10, root, E11
     - Synthesize the tile against the grade. Synthesis gets a clock of its own, first
       7.2 ns, and 7.1 ns if the root steps stay under the grade at global route (the
       ideal clock reads up to 0.46 ns better than sign-off), so that the final adders
       become parallel-prefix adders. The mode SDCs and the hand-off SDC stay at
       8.316 ns.
     - 0.5 to 1.0 ns on the datapath classes
     - Up to 4% more cells (about 1,000), 0.1 to 0.3 mW a tile. Hold is timed again on
       the links between stages, which cross clock gates, and its buffers count in the
       cell budget.
   * - S2
     - All, ``vx_first`` above all
     - Setup repair after the tree and at global route aims at +0.85 ns in place of
       +0.05 ns, so that it sizes the drive-1 chains and rebuilds the ``vx_first`` net as a
       tree.
     - 0.1 to 0.3 ns on the datapath, 0.4 to 0.6 ns on ``vx_first``
     - Sizing adds few cells, some area and power. Hold repair runs after it, as now.
   * - S3
     - Datapath classes
     - A tighter skew bound of the tree. Dropped after the review: the loss between stages
       is derate below the common point, which the bound does not touch.
     - None counted
     - 
   * - S4
     - E2 (fallback)
     - Move part of E2 into E1, which has +2.717 ns: register the folded partial-product
       rows' first carry-save level in E1 in place of ``dz``. Proved equal at the
       evaluator's outputs by a bounded and inductive proof, as ``make formal-gates`` does.
       Only if S1 and S2 leave E2 under the grade.
     - About 1 ns on E2
     - 67 to 91 flops an evaluator, 201 to 273 a tile, and their clock and scan cells.
       With S1 this can pass the cell bound, so it is recounted before it is taken.
   * - S5
     - Top
     - None planned. If the new tile views take a top class under +0.756 ns, the top's
       setup repair gets the same aim as S2.
     - 
     - 

The trials take S1 and S2 together first, since they act on different cells (structure
and drive), then S4 only where E2 is still short. No RTL change is needed for
S1 and S2. If S4 is taken, the latency stays 20 cycles and the bench's vectors must pass
unchanged.

Targets held
------------

- Cells: tile at most 27,397 placed (5% over release 2.3's 26,092), top at most 23,303,
  within the locked ceilings (32,000 and 24,000). S1 is the largest cost.
- Power: at most 56.0 mW on the sustained workload (release 2.3: 52.61 mW, of which the
  tiles are 29.59 mW). The 3.39 mW margin is split as 0.7 mW a tile and 0.59 mW for the
  top, and every trial that meets timing gets a power run.
  Self-test activity at most 128.1 mW (release 2.3: 123.4 mW).
- Hold at least 0 at the fast corner at both levels (release 2.3: tile +0.036 ns, top
  +0.067 ns). S2's sizing may shorten hold paths, and hold repair follows it.
- Global route no worse than 1,256 tracks over capacity at the top (release 2.3: 918).
- Outline, pins, supply pins, latency, scan chains, the capture check, mutants, antennas,
  IR drop and current density as in release 2.3.
