Release 1.1 change
==================

Release 1.1 adds the delayed veto on framing disagreement (CTRL[2]) as a metal-only
change on the spares of release 1.0's routed top. ``make eco ECO=delayed_veto`` copies
the base's ``final.odb``, checks the 14 spares by cell and place and the base
connections by net, reconnects them, destroys the wires of the 32 touched nets and routes
them again by incremental global and detailed routing on Metal2 to Metal5. The stage took
36 s at 4 threads, the top's final stage included. Every figure here comes from that stage
on the rebuilt base of commit 898805f, and the stage gives the same DEF at every rebuild.

The base
--------

The top's flow builds release 1.0 with ``TOF_RELEASE_1_0``. Synthesis of the release 1.1
RTL with that macro gave release 1.0's ``synth.v`` byte for byte, and the floorplan to
final DEFs of both levels, rebuilt with the committed pin assignment, equal release
1.0's byte for byte. The base is therefore release 1.0's layout, and the tile's views
and the top's abstract and pin order did not change.

Spares and nets
---------------

The spares are listed with their places and functions in the specification's section on
release 1.1. Nine come from the spine group at about (1650, 945) um, east of the
register file (two copies, the vote, the write select, the read term and the buffer
east), one flop from the group below it at (1650, 820) um, and each lane's inverter and
gate from the groups at (2050, 945) and (2050, 820) um beside the output register.

``scripts/eco_nets.py`` compares the NETS sections of the base and the change::

   nets added 14, removed 0, rewired or rerouted 19, of which not touched by the change 1

The 14 new nets are the three copies, the vote's three nets, the next value, the read
term and its inverse, the vote east, and each lane's inverted and gated delayed bit. The
19 changed nets are the nine spare tie nets that lost pins, the eight base nets that the
change reads or cuts (``_03631_``, ``_03632_``, ``net4157``, ``net6169``, ``net6198``,
``u_reg_bridge.held_wdata[2]``, ``u_reduce.result_data[34]``, ``[70]`` and ``[80]``), and
``net3394``, whose Metal2 jog beside ``spare_oai21_16`` the router moved to clear a
spacing marker. The components, pins and supply nets are unchanged. The router left 0
markers, and the final stage found 0 antenna violations and no wiring fault.

.. image:: ../doc/images/tof_top_delayed_veto.png
   :width: 600

The picture (``make release-picture``) shows the macros grey, the touched nets yellow,
the tie nets blue and the used spares red.

Timing of the new paths
-----------------------

``flow/eco/paths.tcl`` on the change's extracted parasitics, worst setup at the slow
corner and worst hold at the fast corner through each touched net (ns)::

   net                                    setup slow    hold fast
   veto_next                                  +4.463       +0.344
   u_reg_file.g_veto.veto_copy[0]             +5.845       +0.354
   u_reg_file.g_veto.veto_copy[1]             +5.852       +0.354
   u_reg_file.g_veto.veto_copy[2]             +5.931       +0.344
   veto_voted                                 +5.845       +0.344
   u_reg_bridge.held_wdata[2]                 +3.314       +0.275
   _03632_                                    +4.404       +1.007
   _03631_                                    +4.404      no path
   net4157                                    +2.324       +0.648
   veto_read                                  +2.324       +0.396
   veto_voted_east                            +5.845       +0.557
   veto_lane0_delayed                         +5.875       +0.362
   veto_lane1_delayed                         +5.845       +0.363
   u_reduce.result_data[80]                   +6.424       +0.252

The read term shares its worst path with the base's read of bit 2 (+2.324 ns). The held
write data and the address decode come from ``cfg_clk`` flops, bounded by the
crossing's maximum delay of one core period, with no hold check on the decode. The
change left the top's worst slacks where the base has them (setup +1.187 ns slow, hold
+0.069 ns fast, in the stage's own report), and the stage stops on any miss, which a copy
of the constraints with the period cut to 6 ns showed (``slow setup: WNS -1.129 ns``).

Checks of the stage
-------------------

* A copy of the change that expected the wrong reset branch stopped at the check:
  ``ECO: u_reg_file.copy[0][106]/RESET_B is on net6198, expected net6169``.
* The floorplan check holds the 14 used spares as driving nets and the other 202 as tied.
  It failed on the base with the change named (``14 spares that a change uses drive
  nothing``) and on the change without it (``29 spare inputs are not tied or clocked``).
* Sign-off's ``[frozen]`` fault moves ``spare_sdff_32`` by one site in a copy, and
  ``[frozen]`` fails on it.

What is left untested
---------------------

The scan chains are those of release 1.0, and the three copies of CTRL[2] are spare flops
outside them. Scan neither loads nor observes them, and a stuck-at fault on one copy, its
reset or the vote's first stage is seen by no test, because the copies agree in
operation (row V1 of the design review). The bench checks the take-effect rule only from
the pins, so a veto up to about 12 cycles late would pass it, and the C+2 of the
specification rests on the RTL and the equivalence of the changed netlist with it.

The empty change
----------------

The empty change on the tile (``eco/empty``) was retired with its five tool rows in
``signoff/pending``. It showed the stage before a real change existed, but the sign-off
command does not run ``[frozen]`` on a DEF equal to its start, so it could not show
``[frozen]`` passing. The delayed veto now runs the stage at every ``make signoff``, with
``[frozen]`` passing on every item.
