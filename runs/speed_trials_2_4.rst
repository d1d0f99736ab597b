Trials of release 2.4
=====================

These trials follow the timing plan of release 2.4 (``runs/speed_plan_2_4.rst``) and its
review (rows SP1 to SP8 of the design review). The RTL is release 2.3's throughout. Each
trial ran the flow of the level it changed to the routed layout, since a tile takes about
70 s and the top about 4 min here, and was judged on ``signoff run --only slack`` of that
layout, with the flow's own figures at global route beside it. Every trial ran in a
separate checkout with its own build folder.

Trial T1: synthesis for the grade, repair aimed at it
-----------------------------------------------------

Rows S1 and S2 together. The tile is synthesized against a clock of 7.2 ns of its own
(``constraints/tof3_tile.synth.sdc``), while placement, repair and sign-off keep 8.316 ns,
and setup repair after the tree and at global route aims at +0.8 ns in place of +0.05 ns.

The tile reached +0.822 ns at sign-off, hold +0.055 ns, 26,318 placed cells and
7.435 mW. Synthesis gave 22,651 cells (release 2.3: 22,807) for 318,308 um2 (317,119 um2).
It did not build parallel-prefix adders. The E2 path is still a carry chain of ``a21o``
cells at synthesis, but the tree, the sizing and the rebuilt ``vx_first`` net took every
datapath class over +1.0 ns. The worst endpoint is now ``vx_first`` into a lane's clock
gate of ``tile_in`` (+0.822 ns).

The top, laid out again on T1's tile views, broke two targets. Global route read 1,512
tracks over capacity (release 2.3: 918, bound 1,256), and the top had 1,004 more repair
and hold buffers (4,752), so 23,132 placed cells at 1.529 times the synthesized count,
over the project's ratio of 1.512. Before repair at global route, fast hold read
-0.267 ns (TNS -51.98 ns) against release 2.3's -0.116 ns (TNS -4.07 ns). The hold
buffers went to the lane memories (308 chain ends, against 123) and the input stage (231,
against 5), and the input section rose from 60.9% to 66.1% of its rows.

The cause was the tile's clock tree. T1's tree was built of buffers alone (the tree
builder chose the ``buf`` family), 6 levels and 488 cells, with a latency of 1,107 to
1,187 ps at the slow corner. Release 2.3's tree was mostly inverters, 9 levels and 658
cells, at 998 to 1,075 ps. The tiles' timing views carry that latency, and the top's tree
clocks its own registers later to match, which moved the top's hold paths.

Trial T2: the tile's tree of inverters
--------------------------------------

The tile's tree may use only ``inv_2``, ``inv_4``, ``inv_8`` and ``inv_16``
(``cts_cells`` in ``flow/tof3_tile_route.tcl``). It came out with 606 cells and 11
levels at 918 to 998 ps, 80 ps earlier than release 2.3's.

.. list-table:: Tile, sign-off at func/slow
   :header-rows: 1

   * - Class
     - Release 2.3 (ns)
     - T2 (ns)
   * - ``vx_first`` input
     - +0.451
     - +0.815
   * - Partial-result outputs
     - +0.940
     - +0.961
   * - E2 radicand
     - +0.442
     - +0.989
   * - E9 squares
     - +0.498
     - +1.025
   * - Root steps
     - +0.658
     - +1.363
   * - E11
     - +0.796
     - +1.369
   * - E10
     - +0.473
     - +1.486
   * - Worst setup / hold (fast)
     - +0.442 / +0.036
     - +0.815 / +0.062

The ``vx_first`` path is now the port buffer, four tree levels (0.78 ns with the enable
mux) and the register. It keeps 0.059 ns over the grade.

.. list-table:: The flow's estimate of T2's worst endpoints (ns, slow corner)
   :header-rows: 1

   * - Endpoint
     - Placement
     - Tree
     - Global route
     - Routed
     - Sign-off
   * - ``vx_first`` to ``r2_q[3]``
     - +1.035
     - +0.902
     - +0.819
     - +0.831
     - +0.815
   * - ``pr_chi2[22]``
     - +1.093
     - +0.975
     - +0.983
     - +0.963
     - +0.961
   * - E2 ``radicand_e2[28]``
     - +0.986
     - +1.038
     - +0.896
     - +1.010
     - +0.989
   * - E9 ``dt_square_e9[30]``
     - +0.911
     - +0.868
     - +0.872
     - +1.053
     - +1.025

The top on T2's views routed with 316 tracks over capacity and 22,407 placed cells, hold
+0.089 ns, but setup +0.776 ns, 0.020 ns over the grade. Its worst path was
``lane_mem``'s ``table_q[63]`` to ``table_addr[8]`` (28 cells), which release 2.3 had at
+0.908 ns. The top's repair mended only failing paths (margin 0.05 ns).

Trial T3: the top's repair aimed at the grade
---------------------------------------------

Row S5 of the plan. Setup repair after the top's tree aims at +0.85 ns. At global route
the top's estimate reads up to 0.6 ns below sign-off on the spine's long wires (the
reduction's ``best_chi2`` at +0.32 ns, +0.93 ns at sign-off), so repair there still
mends only failing paths. After the tree the estimate was within 0.15 ns of sign-off.

The top reached +0.880 ns at sign-off (worst: the reduction, ``gather_slot[9]`` to
``best_index[1][2]``), hold +0.100 ns, 22,340 placed cells and 292 tracks over capacity.

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - Kind
     - Tile, 2.3
     - Tile, T2
     - Top, 2.3
     - Top, T3
   * - Clock tree
     - 658
     - 606
     - 1,120
     - 1,001
   * - Repair and hold buffers
     - 2,362
     - 2,936
     - 3,748
     - 3,716
   * - Logic
     - 19,724
     - 19,626
     - 10,257
     - 10,530
   * - Antenna diodes
     - 21
     - 21
     - 46
     - 77
   * - Placed, fill apart
     - 26,092
     - 26,516
     - 22,193
     - 22,340
   * - Synthesized
     - 22,807
     - 22,651
     - 15,127
     - 15,400

The top's synthesis reads the tile's timing views, so its netlist follows the tile's
(273 more cells, in the paths to and from the tiles).

Flat timing of T2's tile and T3's top (``make flat-timing``, with the grade's bound of
+0.756 ns on every group at the slow corner): the top's own group +0.880 ns, the tile's
+0.989 ns, input ports +1.612 ns, SRAM reads +1.883 ns, broadcast +4.068 ns and gather
+5.483 ns at the slow corner, hold +0.091 ns or more at the fast corner. The bound was
seen to fail once, set to 0.95 ns on the same layouts (``slow FAIL group top: setup slack
0.880 ns under 0.950 ns``).

What was not tried
------------------

S4 (moving part of E2 into E1) was not needed and no RTL changed. S3 was dropped after
the review. The synthesis clock stayed at 7.2 ns, since the root steps reached +1.363 ns.
