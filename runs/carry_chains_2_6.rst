Carry chains of the tile's synthesis
====================================

Every evaluator lane of the tile adds in three ways. The E1 differences and the E8 time
residual are plain subtractions of registered words. The radicand (E2), both squares (E9)
and the weighted sum (E10, E11) are carry-save trees written out as gates in the RTL, which
end in one carry-propagate adder each. The integer root (E3 to E7) compares and subtracts
once per step, and ``tile_best`` compares the ranking keys. Synthesis only treats the ``+``,
``-`` and compare operators as adders. The hand-written carry-save rows are optimised as
ordinary logic.

All figures below come from the tile's synthesis of release 2.5 (build of commit f8f4436)
and from its sign-off at func/slow (``build/signoff_tile_full``, period 8.316 ns). The
synthesis constraint's clock is 7.2 ns (``constraints/tof3_tile.synth.sdc``). A rerun of
synthesis from the same sources in a scratch folder wrote a netlist equal to
``build/tof3_tile/synth.v`` byte for byte (sha256 ``b1f3524e...``), so the reports quoted
here belong to that netlist.

How the adders were built
-------------------------

Synthesis writes the 40 largest operators that it built whole into
``reports/synth_estimate.txt``, with their area and the estimated time of inputs and
outputs at the 7.2 ns clock. We matched them to the RTL through the word-level stage
``synth_stages/sums.v``, which names the sums (``radicand`` is ``[28:2]``, ``dt_square``
``[31:6]``, ``dzp_square`` ``[27:6]``, ``low_total`` ``[21:3]``, ``total`` ``[41:21]``).
The low bits that the trees finish on their own are not part of the adder. Three adders are
marked "for speed" and the rest "small"::

    1177.5  3.135  6.944  27 bits, sum of 2 rows, for speed      (E2 radicand)
    1164.8  3.199  6.988  26 bits, sum of 2 rows, for speed      (E9 dt_square)
     987.0  4.211  5.849  19 bits, sum of 2 rows, for speed      (E10 low_total)
     936.2  0.419  4.492  21 bits, sum of 3 rows, small          (E11 high half)
     934.4  3.055  6.548  22 bits, sum of 2 rows, small          (E9 dzp_square)
     792.6  3.075  4.899  16 bits, operator shared under a select, small   (root step 13)
     685.8  1.874  4.991  17 bits, sum of 2 rows, small          (E8 dt)
     664.1  0.433  3.367  16 bits, sum of 2 rows, small          (E1 tdiff)
     618.7  0.469  3.219  15 bits, sum of 2 rows, small          (E1 dz, dzp)

The report does not name the carry network, so we read it from the routed netlist
(``final.v``) timed with the sign-off's slow parasitics. For each register bit of a sum,
the latest arrival and the cells along that path were listed. A ripple chain shows as an
arrival that grows by a fixed step per bit, with one or two more AND-OR cells (``a21o``,
``a21oi``, ``o21ai``, ``a22oi``, ``a221oi``) per bit. A prefix adder would add a cell only
at every doubling of the width. Lane 1 gives, for example:

.. list-table:: Arrival of the latest path per bit (ns, lane 1, func/slow)
   :header-rows: 1

   * - Bit
     - ``tdiff_e1`` (E1)
     - ``radicand_e2`` (E2)
     - ``dt_e8`` (E8)
     - ``dt_square_e9`` (E9)
   * - 4
     - 2.745 (8 cells)
     - 3.059 (9)
     - 4.493 (22)
     - 2.773 (6)
   * - 8
     - 3.866 (16)
     - 4.085 (15)
     - 5.450 (30)
     - 3.691 (13)
   * - 12
     - 4.977 (24)
     - 4.711 (20)
     - 6.385 (38)
     - 4.369 (16)
   * - 16
     - n/a
     - 5.248 (23)
     - 7.030 (43)
     - 5.079 (20)
   * - 20
     - n/a
     - 6.119 (28)
     - n/a
     - 5.706 (23)
   * - 24
     - n/a
     - 6.933 (32)
     - n/a
     - 6.548 (29)
   * - 28 / 31
     - n/a
     - 7.573 (37)
     - n/a
     - 7.609 (34)

E1 steps by about 0.28 ns and two cells per bit. E2, E8 and E9 step by 0.18 to 0.24 ns and
one cell per bit once the tree's outputs are in. Every adder of the tile is therefore a
ripple chain over its upper bits. The three adders marked "for speed" follow the
arrival profile of their carry-save tree in the low and middle bits, where the tree and not
the carry sets the time, and ripple above that (E2 from bit 16, E9 ``dt_square`` from bit
16, E10 from bit 15). Every cell on these routed chains has drive 1. The E1 chain is a textbook
ripple of ``a22oi`` and ``inv_1`` pairs, twelve in series
(``g_lane[0].u_evaluator.tdiff_e1[14]``)::

    1.8043 ^ _25107_/Y (sg13g2_nor2_1)
    2.0186 v _25115_/Y (sg13g2_a21oi_1)
    2.2311 ^ _25119_/Y (sg13g2_a22oi_1)
    2.3248 v _25123_/Y (sg13g2_inv_1)
    ...       (a22oi_1 and inv_1 ten times more)
    5.0906 ^ _25171_/Y (sg13g2_a22oi_1)
    5.6646 v _25177_/X (sg13g2_xor2_1)

The key compare of ``tile_best`` is a chain of 16 ``a221oi_1`` cells from 1.75 ns to
4.39 ns (``u_best.g_lane[0].best_key[13]``). The root steps compare and subtract through
one shared carry network, and two steps per stage put 14 to 19 AND-OR cells in series
ahead of the remainder's select.

Why synthesis kept the chains
-----------------------------

We found no setting of synthesis that selects the adder form. It builds every sum that feeds
others as one tree with one carry network at its end, and sizes that network from the timing
of its paths, small where there is time and wide where there is none. The flow's synthesis
script gives the constraint's clock and nothing else, so the default effort applies.

The synthesis clock of 7.2 ns was chosen in the timing plan of release 2.4
(``runs/speed_plan_2_4.rst``, row S1) so that the final adders would become
parallel-prefix adders. They did not (``runs/speed_trials_2_4.rst``, trial T1), and the
release 2.5 build confirms it. By its own estimate of the layout, synthesis missed 7.2 ns
by only 0.10 ns, on a port path that holds no adder (``out_resid[0]`` to ``pr_resid[0]``).
The E2 path came out 0.063 ns short of 7.2 ns, which is about +1.05 ns at the operating
period. A miss of 1.3% is within what synthesis counts as the layout's own spread, so it
widened the networks just enough to get near the clock and kept the ripple wherever the
estimate allowed it. The E2 estimate shows the chain as synthesis saw it: four ``a21o_1``
in a row from 4.040 ns to 4.695 ns and 12 AND-OR cells between 3.8 ns and 6.8 ns.

The tile's worst path and the other classes
-------------------------------------------

Sign-off reports +0.815 ns at setup/func/slow, from the port ``vx_first`` to
``u_in.g_lane[2].r2_q[3]``. That path holds no adder. It is the port buffer
(``buf_16``), two inverters, a ``buf_16`` fan-out and one more inverter (0.50 ns), and the
register's enable mux (``mux2_1``, 0.30 ns). The photon registers load only at
``vx_first``, so the port drives the enable of 204 bits. Carry propagation is 0 ns of that
path. We timed the routed netlist with the sign-off's slow parasitics and got +0.818 ns
there and the sign-off's figures for every register-to-register class below to 0.1 ps. The
flow's own report (``reports/final_setup_slow.txt``, +0.757 ns from ``scan_en``) times the
flow mode with the scan controls free, so it does not compare.

.. list-table:: Adders of width 8 and more, per lane (three lanes alike)
   :header-rows: 1

   * - Stage
     - Unit
     - Signal
     - Width
     - Implementation
     - On worst path
     - Worst slack of its class (ns)
   * - E1
     - ``evaluator``
     - ``dz_e1``, ``dzp_e1``
     - 15
     - ripple, ``a22oi``/``inv`` pairs
     - no
     - +2.920
   * - E1
     - ``evaluator``
     - ``tdiff_e1``
     - 16
     - ripple, ``a22oi``/``inv`` pairs
     - no
     - +2.907
   * - E2
     - ``radicand_sum``
     - ``radicand`` (final adder)
     - 27
     - tree-fitted, ripple over bits 16 to 28
     - no
     - +0.989
   * - E4 to E7
     - ``isqrt_pipe``
     - ``take``, ``rem_next`` (steps 5 to 13)
     - 8 to 16
     - ripple, compare and subtract share it
     - no
     - +1.363 (E7), +1.441 (E6), +1.609 (E4), +1.754 (E5)
   * - E8
     - ``evaluator``, ``isqrt_pipe``
     - ``dt_e8``, step 14 ``take``
     - 17
     - ripple
     - no
     - +1.480
   * - E9
     - ``square_dt``
     - ``square`` (final adder)
     - 26
     - tree-fitted, ripple over bits 16 to 31
     - no
     - +1.025
   * - E9
     - ``square_diff``
     - ``square`` (final adder)
     - 22
     - ripple
     - no
     - +1.188
   * - E9
     - ``evaluator``
     - ``resid`` limits
     - 17
     - compare with constants, plain logic
     - no
     - +4.898
   * - E10
     - ``evaluator``
     - ``low_total``
     - 19
     - tree-fitted, ripple over bits 15 to 21
     - no
     - +1.486
   * - E11
     - ``evaluator``
     - ``total`` (high half, 3 rows)
     - 21
     - ripple, then shift and saturation
     - no
     - +1.369
   * - after E11
     - ``tile_best``
     - ``beats_best``
     - 17
     - ripple compare, 16 ``a221oi``
     - no
     - +2.225

The carry-save tree of ``weighted_sum`` has no carry-propagate adder (``carry_high_e10``,
+1.983 ns). ``tile_in`` has no adder. With the fill counted as ground, the input class
reads +0.803 ns and the internal class (E2) +0.933 ns (``build/fill_timing/effect.txt``).

On the classes that do run through a chain, carry propagation takes most of the path. On
E2 the carry network runs from 3.50 ns to 7.41 ns, which is 3.9 ns in 24 cells of the
6.6 ns from clock to data. On E9 (``dt_square``) it is about 3.5 ns in 19 cells from 3.94 ns.
On E1 it is 3.6 ns, and on the ``tile_best`` compare it is 2.6 ns.

Would a prefix adder pay
------------------------

On the six datapath adders that follow a tree or feed E11 (27, 26, 22, 21, 19 and 17 bits),
a ripple network has 126 carry nodes per lane. Brent-Kung needs about 222, Sklansky 320 and
Kogge-Stone 474. A node costs about two drive-1 cells (16 um2). The Case for HPM-Based
Baugh-Wooley Multipliers puts a Kogge-Stone adder after its reduction tree (section 5) and
notes that the final adder can instead be fitted to the tree's timing profile for less
power and area (section 11), which is what synthesis did here. Over three lanes we get
these figures:

.. list-table:: Estimate of a prefix final adder on the six datapath adders, whole tile
   :header-rows: 1

   * - Network
     - Levels at 27 bits
     - Added cells
     - Added area (um2)
     - Share of 318,308 um2
     - Gain on E2 (ns)
   * - Ripple (as built)
     - 26
     - 0
     - 0
     - 0
     - 0
   * - Brent-Kung
     - 9
     - about 580
     - about 4,700
     - 1.5%
     - about 1.5
   * - Sklansky
     - 5
     - about 1,160
     - about 9,500
     - 3.0%
     - 1.5 to 2.0
   * - Kogge-Stone
     - 5
     - about 2,090
     - about 17,000
     - 5.3%
     - about 2.0

The gain counts only the upper bits, where the chain sets the time (2.3 ns on E2 from bit
16 to bit 28). The lower bits wait for the tree whatever the network is. Power would rise
by about 0.03 to 0.15 mW of the tile's 7.32 mW, from the added cells at the datapath's
activity. These are estimates from cell counts and the measured per-bit delay, and no
prefix adder was built or timed.

Conclusion
----------

A prefix adder would not pay. The tile's worst path (+0.815 ns at sign-off, +0.803 ns with
the fill) runs from ``vx_first`` through buffers and an enable mux and holds no carry
chain, so no adder change can move it. The next classes are the partial-result outputs
(+0.961 ns) and the other inputs, which hold no adder either. The chains set only the
datapath classes, E2 (+0.989 ns, +0.933 ns with fill) and E9 (+1.025 ns). These already
clear the locked goal of 0.756 ns by 0.18 ns or more. Faster final adders would widen that
margin by 1.5 to 2 ns but leave the tile's slack where it is. The price would be 580 to 2,090
cells, 1.5 to 5.3% of the area, hold and repair work on links that cross clock gates, and
a full layout and sign-off. The cell count also matters for the top's ratio of placed to
synthesized cells. Prefix adders only become worth building if a datapath class becomes
the tile's limit, for example at a shorter period.

Not checked: the internal form that synthesis labels "for speed" (its record of choices is
not readable), the exact split of E8's path between the step 14 compare and the
subtraction, and any prefix adder in synthesis or layout.
