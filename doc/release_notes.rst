Amboseli-TOF release notes
==========================

Release 2.9
-----------

Release 2.9 of the Amboseli-TOF macro is commit 417c0b2. It is release 2.8 with every
table access that the core reset's clear meets made whole or dropped. Release 2.8's lanes
formed a table access at each ``clk`` edge from flops that the core reset clears, so the
access formed at the edge where the clear arrived could mix cleared and uncleared values:
a read back could write the staged word over the word read, and a write or scrub write-back
could take a partly cleared address or word. Release 2.9 forms each table write from flops
that the reset cannot change at that edge, so a table write goes to the address that its
command or the scrub named, with the whole word, or not at all, and a read never turns
into a write. Software no longer loads the tables again after a core reset. The top is laid
out again. The tile, the outline, the pins, the register map, the latency, the acknowledge
timing and the operating clock are release 2.8's, and the top's timing views and LEF are
new. A clean checkout of the commit, whose ``build/`` was a link to an empty folder outside
it, rebuilt both levels with ``make -j3 signoff SIGNOFF_FLAGS=--release`` in 86 minutes 53
seconds and gave SIGNOFF PASS for the tile and the top with the release bars, the density
rules on and the speed-grade goal met. With ``build/`` a folder of the checkout the same
command stops at the SRAM capture gates' check, which then finds no trace of its stuck-at-1
runs; the README's rebuild steps say so for releases 2.6 to 2.9.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - ``reg_file`` stages a table command's operation, address and word in flops without
       reset (75 flops and a clock gate); ``xing_ctrl`` gives ``port_phase`` from a flop
       without reset; each ``lane_mem`` writes its table from a register of its own (9 address
       flops beside ``table_din``), keeps the scrub read's address and a copy of its request
       flag without reset, and drives the table's address from the write register whenever
       its write enable is set
   * - Interface
     - a table access that a core reset meets is made whole or dropped, so software no longer
       loads the tables after a core reset; a self-test cut short by a reset can also leave
       one mixed word in each SRAM
   * - Top synthesis and layout
     - synthesized with release 2.7's bridge and edited to the current one by
       ``flow/top/bridge_edit.py``, which now finds its anchors from the bridge's named
       flops; the tiles' reset pins hang on the top level of the core reset's tree; hold
       repair after global routing keeps 0.8 ns of setup in hand
   * - Views
     - the top's timing views, SDC and LEF rebuilt; the tile's unchanged
   * - Own checks
     - ``make unit-lane-reset-tear`` and its fault run on release 2.8's units;
       ``make lane-reset-spread`` and its fault run; the formal checks compare the table
       SRAM's pins where the SRAM takes them and prove ``port_phase`` and the staged
       command; the fill-clocks list measured on the new layout; the ECO drill's spares
       moved for the new top

Figures
~~~~~~~

The top's setup slack at the slow corner is +0.918 ns (release 2.8: +0.975 ns) and its hold
slack at the fast corner +0.076 ns (+0.093 ns). The sustained power is 51.78 mW and 121.5 mW
at the self-test's activity. The ``clk`` pin loads 10.7 fF and its latest insertion delay at
the slow corner is 2.41 ns (2.45 ns); the ``cfg_clk`` pin loads 29.7 fF (19.2 fF). The latest
``clk`` to ``res_data`` at the slow corner is 3.69 ns (3.41 ns) and to ``scan_out`` 4.34 ns
(3.76 ns), so a chip must time the result bus and the scan outputs against the new views. The
top's global route ends 947 tracks over capacity after the repair's routes. Open items are
listed in the README with their runs.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit 417c0b2. The tile's four equal release 2.8's.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   2d3182f5aa19508bc9f76c46c85e603029fbd378e3b28753bff31b031e7012e1  build/handoff/tof3_top.gds
   1d3bc584dc24b5cf1b1e9fd6f363653f3432832788652f0825acc5731c53798e  build/handoff/tof3_top.v
   48e7f46ed7fe767472da7427f1312505c9881bb96388a68a3d812b60577b402f  build/handoff/tof3_top_physical.v
   71c9f3610bef51a23e56f65b80c1949115fe5e8dc3ab443c156ae170b10f7ed5  build/handoff/tof3_top.spef

Release 2.8
-----------

Release 2.8 of the Amboseli-TOF macro is commit b11fe82. It is release 2.7 with the
register bridge's load checked against the core reset. Release 2.7's bridge set its
``answered`` flag and loaded its read data at one ``clk`` edge from the register file's
``core_done`` and ``core_rdata``, which the core reset clears asynchronously, so a reset
falling a few ns before that edge could leave a word of old and cleared bits that the read
repeated after the reset returned. Release 2.8 keeps a load only if the core reset is still
high at the next ``clk`` edge. A read that meets a core reset returns one whole word, the
register's value from before the reset if the core answered at least two ``clk`` cycles
before ``rst_n`` fell, its value after the reset if ``rst_n`` fell before the answer, and
either of the two in between. The top is laid out again. The tile, the outline, the pins,
the register map, the latency and the operating clock are release 2.7's, and the top's
timing views and LEF are new. A clean checkout of the commit, whose ``build/`` was a link to
an empty folder outside it, rebuilt both levels with
``make -j3 signoff SIGNOFF_FLAGS=--release`` in 96 minutes 3 seconds, beside other runs on
the same machine, and gave SIGNOFF PASS for the tile and the top with the release bars, the
density rules on and the speed-grade goal met.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - ``reg_bridge`` records each load of its read data and keeps it only if the core
       reset, sampled as data, is still high at the next ``clk`` edge (four flops); the
       acknowledge and ``answered`` rise from a kept load, three ``clk`` edges after it
   * - Interface
     - what a read that meets a core reset returns, with the two bounds of time; a table
       write or scrub write-back that a core reset meets at its first ``clk`` edge is not
       protected, and software loads the tables again after such a reset
   * - Constraints and sign-off configuration
     - the read data's comment and waivers say what holds; no bound changed
   * - Top synthesis and layout
     - synthesized with release 2.7's bridge and edited to the current one by
       ``flow/top/bridge_edit.py``; laid out again with release 2.7's flow
   * - Views
     - the top's timing views, SDC and LEF rebuilt; the tile's unchanged
   * - Own checks
     - ``make unit-reg-reset-tear`` and its fault run; ``make unit-reg-reset-read`` turns
       its expectation at the checking edge, sweeps to 60 ns and checks that every
       acknowledge follows the core's answer, with a second fault run; the SRAM gates'
       witness window holds whole ``clk`` cycles; the fill-clocks list and the fill's
       power bound measured on the new layout; the ECO drill's spares moved for the new
       top

Figures
~~~~~~~

The top's setup slack at the slow corner is +0.975 ns (release 2.7: +1.039 ns) and its hold
slack at the fast corner +0.093 ns (+0.076 ns). The sustained power is 51.29 mW and 121.6 mW
at the self-test's activity. The ``clk`` pin loads 11.3 fF and its latest insertion delay at
the slow corner is 2.45 ns (2.39 ns); the ``cfg_clk`` pin loads 19.2 fF (25.0 fF). The
latest ``clk`` to ``res_data`` at the slow corner is 3.41 ns (2.79 ns), so a chip must time
the result bus against the new views. The top's global route ends 770 tracks over capacity.
Open items are listed in the README with their runs.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit b11fe82. The tile's four equal release 2.7's.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   fa364d19bc46abd392b2406b5cf65b3bf917fd859787ed844784db97a8629d0e  build/handoff/tof3_top.gds
   4121d8b215695349c8951f29a179a5be012ea0991e0b0e78cd91058944dfed4d  build/handoff/tof3_top.v
   10be35825ea5e4c298e414e69ff5bcdc8f73db2fca409fccaa927ad1e48a9476  build/handoff/tof3_top_physical.v
   c29e7fd5534889f422b536f136a103ada2c0bf083d9a119482953310cbff6367  build/handoff/tof3_top.spef

Release 2.7
-----------

Release 2.7 of the Amboseli-TOF macro is commit 4cf1ab1. It is release 2.6 with the
register bridge mended: a register read that meets a core reset returns one whole word,
the register's value from before the reset if the core answered the read before it and its
value after the reset otherwise. In release 2.6 the core's repeated read after the reset
could reload the bridge's read data while ``reg_rdata`` copied it. The top is laid out
again. The tile, the outline, the pins, the register map, the latency and the operating
clock are release 2.6's, and the top's timing views and LEF are new. A clean checkout of the
commit, whose ``build/`` was a link to an empty folder outside it, rebuilt both levels with
``make -j3 signoff SIGNOFF_FLAGS=--release`` in
43 minutes 4 seconds and gave SIGNOFF PASS for the tile and the top with the release bars, the
density rules on and the speed-grade goal met.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - ``reg_bridge`` loads its read data at the core's first completion of a request and
       holds it, through a core reset too, until a synchronizer outside the core reset sees
       the request dropped (three flops)
   * - Interface
     - what a read that meets a core reset returns; ``cfg_clk`` rated at 50 ns or slower;
       both results of a bank read with a new D sent as not written; a request raised after
       ``reg_ack`` has fallen; chi2 0xFFFF for a photon with no valid vertex; the scrub runs
       whether or not the cluster stream is framed
   * - Constraints and sign-off configuration
     - the request's second synchronizer under the same bound; the read data's and the held
       fields' entries say what holds
   * - Top layout
     - laid out again, with a placed buffer tree for the core reset, the weakest scan flops
       with over 60 fF on their output given the next drive, and the repair after the tree
       weighing area at 10% for 1% of the period
   * - Views
     - the top's timing views, SDC and LEF rebuilt; the tile's unchanged
   * - Own checks
     - ``make unit-reg-reset-read`` and its fault run, in ``make signoff`` and in CI; the
       bridge's unit proof proves its read data and held fields steady, with two fault
       copies; the ECO drill written again for the new top

Figures
~~~~~~~

The top's setup slack at the slow corner is +1.039 ns (release 2.6: +0.880 ns) and its hold
slack at the fast corner +0.076 ns (+0.100 ns). The sustained power is 52.40 mW and 123.3 mW
at the self-test's activity. The ``clk`` pin loads 10.6 fF and its latest insertion delay at
the slow corner is 2.39 ns (2.53 ns), so a chip that balanced its tree against release 2.6's
views must balance it again. The ``cfg_clk`` pin loads 25.0 fF (19.1 fF). The top's global
route ends 1,139 tracks over capacity, within release 2.2's 1,256, and its cell area is 5.6%
larger. Open items are listed in the README with their runs.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit 4cf1ab1. The tile's four equal release 2.6's.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   c0665dd716ca7bcbe13bb890a3b22fc25f0e68fde21dfa0347362f0ba81c71d1  build/handoff/tof3_top.gds
   341529e8f99082fa6c34a140565423f325fe0a3f007a3bd7b015a07fcf268b58  build/handoff/tof3_top.v
   3831753c439ff24e8625925b0b77c8ded66be001ccd7544e2d17040ee65fe0dc  build/handoff/tof3_top_physical.v
   8500bdcebdd32456da39bbfa077f3074d5f3a2904fb3c8bd426dea8f25768413  build/handoff/tof3_top.spef

Release 2.6
-----------

Release 2.6 of the Amboseli-TOF macro is commit cfbe161. It is release 2.5 with the items
that release 2.5 listed as reasoned but not run either run or shown by a named run to stay
open. The RTL, netlists, layouts, pins, views, limits and bench are release 2.5's, so it is a
drop-in for release 2.5. A clean checkout of the commit, whose ``build/`` was a link to an
empty folder outside it, rebuilt both levels with
``make -j3 signoff SIGNOFF_FLAGS=--release`` in 69 minutes 48 seconds and gave SIGNOFF PASS for the tile
and the top with the release bars, the density rules on and the speed-grade goal met. A
first release run of commit 55e9774 (74 minutes 48 seconds) passed the same way without the
formal check at the lane's consumers, which did not yet prove.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL, layout, views, configuration
     - none
   * - Own checks in ``make signoff``
     - ``make sram-gates`` runs the SRAM capture gates' twelve stuck-at faults on the final
       netlist through the self-test; the top's capture check adds a directed pattern for
       each of the 32 flag groups; ``make fill-clocks`` judges insertion delay, skew and the
       port registers' spread with the fill, and a floating-fill estimate on the tile;
       ``make fill-ir`` judges the drop and current density at the fill's power bound;
       ``make formal-gates-consumer`` proves the lane memory at its consumers from any
       power-up state, with the top's guarantees on their units. Each is also run on a bad
       input, which must fail.
   * - Capture check's accepted list
     - the flag-group row is gone; each SRAM gate's row names the run that covers it, and
       each stuck-at-1 row the proof that makes it redundant
   * - Capture check's bench
     - a gate open through SCE in every pattern is labelled so first, so ``make
       capture-check-faults`` at the top passes

Figures
~~~~~~~

Sign-off's figures equal release 2.5's. With the fill as ground, the port registers' spread
stays within sign-off's limits and its shift within the ports' slack, while the latest clock
arrival runs up to 19 ps (tile) and 69 ps (top ``clk``, slow) past the Liberty views'
insertion delay. A chip that balances its tree against the views must allow for that. The
drop at the fill's power bound is 0.038% in the tile, 0.324% at the top on the sustained
workload (54.49 mW) and 0.776% at the self-test's activity (125.34 mW), and the current
density reaches at most 55.3% of the limit. Every SRAM capture gate stuck at 0 fails the
self-test on its own lane and SRAM, and stuck at 1 is proved on the RTL to change no output
where it is used. The lane memory's power-up difference from release 2.2 is proved not to
reach the register file's read-back or the self-test's compares, given the register port's
handshake and at least two ``clk`` edges per ``cfg_clk`` period. Open items are listed in
the README with their runs.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit cfbe161. All eight equal release 2.5's.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   ef4a780a15e0a35b6e02312cd9f78fcf8b6502ee68638286930d476f9508006a  build/handoff/tof3_top.gds
   d54d8bbcf7c5cdc01670eeb75c92928e778b86f4a185dd082e1e738fad2d6bd4  build/handoff/tof3_top.v
   37d56a9edef4ca8ad295c8b5cd986e5e4eb6eb50050517a7486be12053297e3e  build/handoff/tof3_top_physical.v
   20ede83856f6d95d58b366a654a37f2c3496f3480100385fb23fc0786abe8f63  build/handoff/tof3_top.spef

Release 2.5
-----------

Release 2.5 of the Amboseli-TOF macro is commit f8f4436. It is release
2.4's ``tof3_top`` delivered filled: both levels meet the kit's density rules on their own,
global and in every 800 um window, and sign-off runs the kit's density deck on both. The
RTL, the function, the latency, the outline, the pins, the timing views, the operating clock
and the speed grade are release 2.4's, and the layout is release 2.4's up to the fill, so it
is a drop-in for release 2.4 (integration notes, sections Changes against release 2.4 and
Metal fill and density). The top's LEF now closes TopMetal1 and TopMetal2 over its fill. A
clean checkout of the commit rebuilt both levels with ``make -j3 signoff
SIGNOFF_FLAGS=--release`` in 62 minutes 10 seconds and gave SIGNOFF PASS for the tile and
the top with the release bars, the density rules on and the speed-grade goal met.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - none
   * - Layout
     - a metal fill stage at both levels after the filler cells (``flow/metal_fill.tcl``,
       ``flow/top/metal_fill.tcl``): Metal1 to Metal5 from the merged layout's room for
       fill (``flow/fill_shapes.py``), kept 1 um from clock wires and from the nets of the
       paths under 1.2 ns of slack and off them above and below; TopMetal1 and TopMetal2 in
       columns between the straps, leaving lanes in the tile for the top's straps
       (``flow/tile_fill_lanes.tcl``); Activ fill in the top's GDS where no cell lies;
       the markers NoMetFiller and Activ.nofill over the top's outline
   * - Views
     - the tile's views and the top's Liberty, SDC and pins unchanged; the top's LEF closes
       each column of TopMetal fill; the GDS of both levels filled
   * - Sign-off configuration
     - ``decks.density = true`` at both levels; the ECO drill allows five rerouted nets,
       its four and the fill laid again
   * - Own checks
     - ``make fill-timing``: both levels extracted with the fill as ground and timed flat at
       both corners against the grade and hold; ``scripts/density_windows.py`` reports the
       density by layer and window; the ECO stage takes the fill out and lays it again

Figures
~~~~~~~

Sign-off's timing, power and drop figures are release 2.4's, since its extraction leaves the
fill out. With the fill counted as ground, the tile's input class keeps +0.803 ns and the
macro's top group +0.858 ns at the slow corner against the grade's +0.756 ns, and hold stays
at +0.063 ns in the tile and +0.100 ns in the macro. The fill's power is bounded at 1.7 mW,
54.5 mW on the sustained workload against the goal of 56.0 mW. The density of each layer is
in the integration notes; the lowest global figure is the tile's TopMetal1 at 29.79%
against 25%, and among the metal layers the tile's Metal2 at 37.72% against 35%.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit f8f4436. The netlists and SPEF equal release
2.4's; the GDS are filled.

::

   a5ba19223d0f65645eb98bcce9373b2d0ded71ad0913173deeb2415b12bc6216  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   ef4a780a15e0a35b6e02312cd9f78fcf8b6502ee68638286930d476f9508006a  build/handoff/tof3_top.gds
   d54d8bbcf7c5cdc01670eeb75c92928e778b86f4a185dd082e1e738fad2d6bd4  build/handoff/tof3_top.v
   37d56a9edef4ca8ad295c8b5cd986e5e4eb6eb50050517a7486be12053297e3e  build/handoff/tof3_top_physical.v
   20ede83856f6d95d58b366a654a37f2c3496f3480100385fb23fc0786abe8f63  build/handoff/tof3_top.spef

Release 2.4
-----------

Release 2.4 of the Amboseli-TOF macro is commit f33e639. It is release 2.3's
``tof3_top`` closed at a speed grade 10% above its operating clock: setup is met at
132.26 MHz (7.560 ns) at the slow corner with 5% OCV and 250 ps of setup uncertainty, in
functional mode, at both levels and in the flat timing run. The grade is a margin for
the slow-down of the cells by dose and aging, which the kit's corners do not model, and
no claim is made of its size. The operating clock of 120.24 MHz, the hand-off SDC
(8.316 ns), the RTL, the traffic function, the register map, the latency of 20 cycles, the
throughput, the outline and the pins are release 2.3's, so it is a drop-in for release
2.3 (integration notes, section Changes against release 2.3). A clean checkout of the
commit rebuilt both levels with ``make -j3 signoff SIGNOFF_FLAGS=--release`` in 30 minutes 58 seconds
and gave SIGNOFF PASS for the tile and the top with the release bars and the locked
speed-grade goal met.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - none
   * - Layout
     - the tile is synthesized against a clock of 7.2 ns of its own
       (``constraints/tof3_tile.synth.sdc``), its setup repair after the tree and at
       global route aims at +0.8 ns, and its clock tree is built of inverters alone; the
       top's setup repair after its tree aims at +0.85 ns (``runs/speed_plan_2_4.rst``,
       ``runs/speed_trials_2_4.rst``)
   * - Views
     - both levels' views rebuilt from the new layouts; ``clk`` pin 10.8 fF (slow),
       insertion delay slow 1.113/2.530 ns; the pins and outlines unchanged
   * - Sign-off configuration
     - the locked goal ``setup_slack_func_slow_ns`` of at least 0.756 ns at both levels;
       the corners named by role (``signoff/corners.toml``) so that the goal's figure is
       measured; placed cells held to 27,397 in the tile and 23,303 in the top
   * - Own checks
     - flat timing holds every group to +0.756 ns at the slow corner; the reset-upset
       bench has a fault run for top mutant 9 (``make unit-reset-upset-stuck-fault``);
       ``scripts/speed_paths.py`` and ``make stage-slack`` read paths by class and the
       flow's estimate by stage

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
     - ``tof3_top`` (release 2.3)
   * - Sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, slow corner, 8.316 ns (grade +0.756 ns)
     - +0.815 ns
     - +0.880 ns
     - +0.908 ns (tile +0.442 ns)
   * - Hold slack, fast corner
     - +0.062 ns
     - +0.100 ns
     - +0.067 ns
   * - Static IR drop, worse rail
     - 0.035%
     - 0.294% (0.674% at the self-test's activity)
     - 0.287% (0.670%)
   * - Power, sustained workload (veto off, no self-test)
     - 7.32 mW
     - 52.80 mW (goal 56.0 mW)
     - 52.61 mW
   * - Power at the self-test's activity
     - n/a
     - 123.4 mW
     - 123.4 mW
   * - Current density, worst piece against its limit
     - 9.0%
     - 33.2% (52.2% at the self-test's activity)
     - 27.9% (54.8%)
   * - Synthesized / placed cells
     - 22,651 / 26,516 (bound 27,397)
     - 15,400 / 22,340 (bound 23,303)
     - 15,127 / 22,193
   * - Global route, tracks over adjusted capacity
     - n/a
     - 292
     - 918
   * - Capture faults seen
     - 73 of 86, the rest listed
     - 175 of 188, the rest listed
     - the same
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 96.7% / 90%
     - 96.7% / 90%
     - 100% / 90%

All release 2.4 figures come from the release run of commit f33e639
(``runs/release_2_4.rst``), which equal those of the recording run before it. The own
checks passed on the same layouts, and the ECO drill (``eco/spare_pair``, written again
for this top) passed its 14 groups, its planted fault included. ``make
formal-gates-strict`` fails, as in release 2.3 (``tests/formal/README.rst``).

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit f33e639.

::

   709bae1df0a6105137445a6ca6d210efa841851a3d1f5fd96e7aad0d5b0e7a78  build/handoff/tof3_tile/tof3_tile.gds
   46bc87fdc7e68de4e1b4ae7a0ea581f560d9ffd89ba5d4e374ffb750511f136e  build/handoff/tof3_tile/tof3_tile.v
   b9196f5751da5c1d671f4cd06eb8df4c0a33603a405fa5b39e9b813771a5bd33  build/handoff/tof3_tile/tof3_tile_physical.v
   6c69d32b4bfa27334c89c35ad77e00767bdd0d832658c62bf0ddcec8ae5c84aa  build/handoff/tof3_tile/tof3_tile.spef
   b8448a27d9616b4230cbcbec60a29c6b179d777021ea53a425f2eb7b952da60a  build/handoff/tof3_top.gds
   d54d8bbcf7c5cdc01670eeb75c92928e778b86f4a185dd082e1e738fad2d6bd4  build/handoff/tof3_top.v
   37d56a9edef4ca8ad295c8b5cd986e5e4eb6eb50050517a7486be12053297e3e  build/handoff/tof3_top_physical.v
   20ede83856f6d95d58b366a654a37f2c3496f3480100385fb23fc0786abe8f63  build/handoff/tof3_top.spef

Release 2.3
-----------

Release 2.3 of the Amboseli-TOF macro is commit 67db899. It is release 2.2's
``tof3_top`` with less power: six groups of the top's registers that loaded in every
cycle now sit behind clock gates that open only in the cycles in which their value is
read. On the sustained workload the macro draws 52.61 mW against release 2.2's 58.94 mW
and the goal of 56.0 mW. The outline, the pins, the supply pins, the tile's layout, the
traffic function, the register map, the latency of 20 cycles and the throughput are
release 2.2's, so it is a drop-in for release 2.2 (integration notes, section Changes
against release 2.2). A clean checkout of the commit rebuilt both levels with
``make -j3 signoff SIGNOFF_FLAGS=--release`` in 36 minutes 37 seconds and gave SIGNOFF PASS for the
tile and the top with the release bars.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - clock gates in front of ``bank_q`` and ``table_q`` of each lane (open in the cycle
       after a read of the SRAM), each stage of ``reduce``'s side pipe, its best-of-four
       registers and result word, and each stage of ``xing_ctrl``'s read tags and side
       entry fields; 31 gates and 6 flops in all (``runs/power_plan_2_3.rst``, rows PW1
       to PW4); the tile's RTL is release 2.2's
   * - Layout
     - the routed extraction of both levels takes every cut's resistance from the
       technology LEF (Via2 to TopVia2 were read at the platform's values), so the flow's
       final timing agrees with sign-off's; the estimates and the input ports' 0.1 ns hold
       margin are kept (``runs/clock_correlation_2_3.rst``); the tile's layout is release
       2.2's
   * - Views
     - the top's views rebuilt from its new layout, ``clk`` pin 10.7 fF (slow), insertion
       delay slow 1.126/2.410 ns; the tile's Liberty and SDC views written again from the
       same layout with the corrected via resistance, its LEF, pins, GDS and netlists
       unchanged
   * - Sign-off configuration
     - the power goal is 56.0 mW; the SRAMs' ``macro_mw`` are unchanged, since the new
       layout's counted accesses are the same; the top's placed cells are also held to
       release 2.2's bound of 22,704
   * - Own checks
     - the clock gates' unit benches (``make unit-gates``, ``make unit-gates-fault``),
       the bounded equivalence against release 2.2 (``make formal-gates``), the flow's
       power estimates (``make top-power-estimates``)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
     - ``tof3_top`` (release 2.2)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.442 ns
     - +0.908 ns
     - +0.777 ns
   * - Hold slack, fast corner
     - +0.036 ns
     - +0.067 ns
     - +0.079 ns
   * - Static IR drop, worse rail
     - 0.037%
     - 0.287% (0.670% at the self-test's activity)
     - 0.315% (0.689%)
   * - Power, sustained workload (veto off, no self-test)
     - 7.40 mW
     - 52.61 mW (goal 56.0 mW)
     - 58.94 mW
   * - Power at the self-test's activity
     - n/a
     - 123.4 mW
     - 128.1 mW
   * - Current density, worst piece against its limit
     - 9.7%
     - 27.9% (54.8% at the self-test's activity)
     - 35.5% (50.6%)
   * - Synthesized / placed cells
     - 22,807 / 26,092
     - 15,127 / 22,193 (bound 22,704)
     - 15,056 / 22,093
   * - Capture faults seen
     - 73 of 86, the rest listed
     - 175 of 188, the rest listed
     - 125 of 126
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 96.7% / 90%
     - 100% / 90%
     - 100% / 90%

All release 2.3 figures come from the release run of commit 67db899
(``runs/release_2_3.rst``), which equal those of the recording runs before it. The own
checks passed on the same layouts, and the ECO drill (``eco/spare_pair``, written again
for this top) passed its 14 groups, its planted fault included. ``make
formal-gates-strict`` fails, as a listed miss (``tests/formal/README.rst``).

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit 67db899. The tile's GDS and two netlists
equal release 2.2's; its SPEF is new, with the corrected via resistance.

::

   f97e400235e2dde5dad6ed5d6a09bd11e3c7fb979e44c1ba0c009862cad04124  build/handoff/tof3_tile/tof3_tile.gds
   b33266a7115327647c59eefefab8d2b89c1c1d258a4c2ea89c0b4c3d002dd03a  build/handoff/tof3_tile/tof3_tile.v
   38957478f677bd06a20786303c6711d22476f1ae895d74018f98bd92db396654  build/handoff/tof3_tile/tof3_tile_physical.v
   7c7f6d2778d5261d2e08be72d39ad6d59fda2a48cd8a1817ed7e73a33b0340ce  build/handoff/tof3_tile/tof3_tile.spef
   bcc21f94a1d03d2166991e43cb96e0ad68642faa465dd50416bc5cd1e8b5e248  build/handoff/tof3_top.gds
   a73f555b1fdbecc3f4079cbbc5441a61308f947756c796f3c1b172b37fc7d3da  build/handoff/tof3_top.v
   c544450ff1d4773f258d913758509884ba7e60a542e9a99d90a229c79f4a3588  build/handoff/tof3_top_physical.v
   627a349ef311861b11b6a88295057093778d904f380dd3981a28e89f1094ce11  build/handoff/tof3_top.spef

Release 2.2
-----------

Release 2.2 of the Amboseli-TOF macro is commit 092445c. It is release 2.1's ``tof3_top`` with production
test: scan capture that sees the clock gates' enables, and a March C- self-test of the
six SRAMs. The outline (2599.51 by 1999.62 um), the pins, the supply pins, the traffic
function, the latency of 20 cycles and the throughput are release 2.1's, so it is a
drop-in for release 2.1; the chip sees a new ID (0x544F4623), registers 0x18 to 0x1A,
the clock gates following their enables in capture, longer scan chains 0 to 3, and a
``clk`` pin that now drives one buffer (integration notes, section Changes against
release 2.1).

Commit 33ee500 was released as release 2.2 first: a clean checkout of it rebuilt both
levels with ``make -j3 signoff SIGNOFF_FLAGS=--release`` in 36 minutes 3 seconds and gave
SIGNOFF PASS for the tile and the top with the release bars, but current density at the
self-test's activity was missed by one VSS Metal1 piece at 100.6% of its limit. A clean checkout of
commit 092445c rebuilt both levels with the same command in 22 minutes 5 seconds and gave
SIGNOFF PASS for the tile and the top with the release bars, and it supersedes 33ee500: the top's Metal1 rails no longer join the supply ring where they
also drop to a strap, and the miss is gone (``runs/release_2_2_rails.rst``). Nothing else of
the layouts changed; the top's GDS, SPEF and Liberty views are rebuilt.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - each clock gate's test enable is ``scan_en`` alone, at both levels; a March C-
       controller ``u_mbist`` at the top and a select and compare in front of each
       SRAM's flops (``sram_select``), started by a keyed write with a three-copy
       running bit; BIST_CMD, BIST_STATUS and BIST_FAIL at 0x18 to 0x1A; ID version 2;
       the ``TOF_RELEASE_1_0`` define gone from the package
   * - Bench
     - unlocked for this release: checks added to the settings, reframe, ecc,
       core_reset and cfg_reset runs (self-tests, aborts by core reset, traffic and
       scrub held off, what a test leaves behind), the ID's version, and a self-test
       power workload; no earlier check dropped or loosened
   * - Layout
     - release 2.1's outlines; the tile keeps 224 rows of 1,499 sites; the top's flow
       repairs the input ports to 0.1 ns more hold than sign-off asks; the ``clk`` pin
       drives a ``sg13g2_buf_8`` beside it, which drives the tree's root; the fill
       stage takes the Metal1 rails' via stacks off the core ring on every rail that also
       drops to a TopMetal1 strap (290 a net, ``flow/top/rails.tcl``)
   * - Views
     - rebuilt under the same names; ``clk`` pin 10.9 fF (slow) instead of 199.3 fF, and
       insertion delay slow 1.10/2.43 ns instead of 0.64/2.07 ns; 202 of the top's 541
       pins 0.1 to 0.6 fF less than in commit 33ee500's views (the stacks taken off beside
       the ring)
   * - Sign-off configuration
     - the power goal is 59.01 mW, 2% above release 2.1's 57.855 mW with the SRAMs'
       access power counted through ``[power] macro_mw`` (``runs/power_trace_2_1.rst``);
       the shared part is ``signoff/tof3_top.common.toml``, and
       ``signoff/tof3_top.selftest.toml`` judges power and IR at the self-test's activity
   * - Own checks
     - the capture check (``make capture-check``) at both levels, the SRAM fault runs
       (``make unit-bist-faults``), the self-test's cells by module (``make
       bist-cells``), the top's placed-cell bound of 20,994 + 1.512 x the added
       synthesized cells, and current density at the self-test's activity

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
     - ``tof3_top`` (release 2.1)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.442 ns
     - +0.777 ns
     - +0.545 ns
   * - Hold slack, fast corner
     - +0.036 ns
     - +0.079 ns
     - +0.084 ns
   * - Static IR drop, worse rail
     - 0.037%
     - 0.315% (0.689% at the self-test's activity)
     - 0.286%
   * - Power, sustained workload (veto off, no self-test)
     - 7.40 mW
     - 58.94 mW (goal 59.01 mW)
     - 57.855 mW with the SRAMs' access power (53.06 mW as signed off)
   * - Power at the self-test's activity
     - n/a
     - 128.1 mW (every SRAM at its every-cycle access power)
     - n/a
   * - Current density, worst piece against its limit
     - 9.7%
     - 35.5% (50.6% at the self-test's activity)
     - 57.6%
   * - Synthesized / placed cells
     - 22,807 / 26,092
     - 15,056 / 22,093 (bounds 22,704 and 22,764)
     - 13,925 / 20,994
   * - Self-test
     - n/a
     - 5,140 cycles (42.74 us); controller 221 cells, select 192 cells each
     - n/a
   * - Capture faults seen
     - 73 of 86, the rest listed
     - 125 of 126, the rest listed
     - 0 of 126 (gates open in capture)
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 96.7% / 90%
     - 100% / 90%
     - 96.7% / 75%

All release 2.2 figures come from the release run of commit 092445c
(``runs/release_2_2.rst``), which equal those of the recording runs before it
(``runs/release_2_2_rails.rst``); commit 33ee500's release run gave the same figures but
the IR drop (0.300% and 0.629%) and current density (60.0%; at the self-test's activity one
piece at 100.6%, missed). Release 2.1's come from its own release run. The own checks passed
on the same layouts, the capture check, the SRAM fault runs and current density at both
activities among them, and the ECO drill (``eco/spare_pair``) passed its 14 groups, its
planted fault included.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as ``scripts/view_checksums.py``
printed them after the release run of commit 092445c; a build of the same flow in the
working checkout (``runs/release_2_2_rails.rst``) gave the same eight checksums. The tile's
four and the top's two netlists equal commit 33ee500's release run's; the top's GDS (was b20953bb...) and SPEF
(was 662d2274...) are new.

::

   f97e400235e2dde5dad6ed5d6a09bd11e3c7fb979e44c1ba0c009862cad04124  build/handoff/tof3_tile/tof3_tile.gds
   b33266a7115327647c59eefefab8d2b89c1c1d258a4c2ea89c0b4c3d002dd03a  build/handoff/tof3_tile/tof3_tile.v
   38957478f677bd06a20786303c6711d22476f1ae895d74018f98bd92db396654  build/handoff/tof3_tile/tof3_tile_physical.v
   28747251fc5997a901123aed7cd6e51f4dd5a764d76ed1b44657c1782679c54c  build/handoff/tof3_tile/tof3_tile.spef
   733f5de998a165602306b3e9d3c84cdf82a793b0bf164da952e8107f1241eeae  build/handoff/tof3_top.gds
   9cccd3c0c723c4f588c1715704377138763b4d22518e2f0633c3ecc09ea38d2b  build/handoff/tof3_top.v
   121b22aa41c071af1e0e418306e72a568c20d10086fb1c6b8f9dc364c0dc39b4  build/handoff/tof3_top_physical.v
   95f43890ebfc50e451373b8bc5da42af6baf1161c76a0f930c9849f77f1eb221  build/handoff/tof3_top.spef

Release 2.1
-----------

Release 2.1 of the Amboseli-TOF macro is commit 0f90628. It is release 2.0's
three-lane macro ``tof3_top`` in a smaller outline, 2599.51 by 1999.62 um (5.198 mm2,
release 2.0: 5.619 mm2), with the same function, names, ports, pin order, register map,
latency of 20 cycles and throughput. It replaces release 2.0 in a chip whose floorplan
takes the new footprint, pin centres and ring (see the integration notes).

A clean checkout of that commit rebuilds both levels with ``make -j3 signoff
SIGNOFF_FLAGS=--release``, which ran from an empty build folder in 32 minutes 46 seconds,
beside a run of the test command, and gave SIGNOFF PASS for the tile and the top with
the release bars. The run is recorded in ``runs/release_2_1.rst``, the plan in
``runs/area_plan_2_1.rst`` and the trials in ``runs/area_trials_2_1.rst``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - the evaluator carries ``dzp`` from E2 to E8 and squares it in E9, beside
       ``dt*dt``, instead of carrying its square: 273 fewer flops a tile (2,566), the
       same results at the same cycle
   * - Layout
     - tile 724.32 by 854.28 um at 58%, spine 245.70 um, channel 210.72 um, margins of
       six rows (22.68 um), lane 0 60 um below the spine; the floorplan now checks the
       memory column's stack; the SRAM clock branches are tuned against the strips'
       arrival of the moment to a lead of 1.0 to 1.3 ns, late input-stage clock leaves
       are pulled up, and setup repair touches only failing paths
   * - Pins
     - names, edges, layers and order of release 2.0, moved to the new outline
       (``clk`` at x = 1832.64 um)
   * - Views
     - rebuilt under the same names; the ``clk`` insertion delay and pin capacitance
       changed (integration notes)
   * - Sign-off configuration
     - the outlines and the power bound of 54.73 mW are goals; the supply sources sit
       on the new ring; ``make signoff-cells`` holds both levels' placed cells and the
       top's empty share to release 2.0's figures

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
     - ``tof3_top`` (release 2.0)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Die
     - 724.32 x 854.28 um
     - 2599.51 x 1999.62 um, 5.198 mm2
     - 2702.70 x 2079.00 um, 5.619 mm2
   * - Setup slack, slow corner, 8.316 ns
     - +0.279 ns
     - +0.545 ns
     - +0.992 ns
   * - Hold slack, fast corner
     - +0.073 ns
     - +0.084 ns
     - +0.044 ns
   * - Static IR drop, worse rail
     - 0.043%
     - 0.286%
     - 0.287%
   * - Power, sustained workload (veto off)
     - 7.49 mW
     - 53.06 mW (goal 54.73 mW)
     - 54.73 mW
   * - Synthesized / placed cells
     - 22,615 / 25,782
     - 13,925 / 20,994 (bounds 21,054 and 21,097)
     - 14,134 / 21,097
   * - Empty share of the top
     - n/a
     - 5.89%
     - 5.98%
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 93.3% / 90%
     - 96.7% / 75%
     - 96.7% / 75%

All figures come from the release run of commit 0f90628, and release 2.0's from its own
release run. The own checks passed on the same layouts: scan shift through all six
chains, the four-state reset runs, the unit tests and their fault runs, current density
at both levels, flat timing of every group at both corners, the floorplan, pin, scan and
spare targets, OpenROAD's antenna check of the final top (0 violations), the stricter
antenna deck (31 rules, 0 markers), the cell and empty-share bounds and the latency
list. The ECO drill (``eco/spare_pair``) passed its 14 groups, its planted fault
included.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as
``scripts/view_checksums.py`` printed them after the release run. A build of the same
flow in the working checkout gave the same eight checksums.

::

   032d102844a44c5e2cc3c117f3c1ece89489554ab8749c174c3065a062a13094  build/handoff/tof3_tile/tof3_tile.gds
   5cde7d27c1622f6e988a0eb3ff31139afae3b3d69aaddcbe2119d7c117be6c4d  build/handoff/tof3_tile/tof3_tile.v
   c9c6b71cd662cd748796dfcf7c9188dc8243ce2260554350665d3a5433cde00b  build/handoff/tof3_tile/tof3_tile_physical.v
   a6430bbd5a48550b843fc0e9c568fd9435570c60baebf3711abb2d615682acb5  build/handoff/tof3_tile/tof3_tile.spef
   eb4417527fe4c7e43b0524a18a0e27c2bedfb0b3a968d3c1a76cb8ecd62ca933  build/handoff/tof3_top.gds
   032ed112791b7657eb99c072857e4cb663b40ecf27a6ced4b3bce25b78c8b111  build/handoff/tof3_top.v
   6e0a14c4501228b7b9f5d61e07f1e6e7371169edea366556b0e9c50437f75a1e  build/handoff/tof3_top_physical.v
   58a51bf9a13c75bfbdfff759df7908d467d9618e70970448b7f00a517e55713e  build/handoff/tof3_top.spef

Release 2.0
-----------

Release 2.0 of the Amboseli-TOF macro is commit 781a84d. It is the three-lane macro
``tof3_top``, with four tiles ``tof3_tile`` of three evaluators each, six SRAMs and a
120-bit result, the configuration that the requirements plan. It is a new macro and
not a drop-in for release 1.2: the name, the outline, the result width, the pins and
the ID (0x544F4613) change. The function per lane, the clocks, resets, modes, port
prefixes, the register map and the latency of 20 cycles are release 1.2's.

A clean checkout of that commit rebuilds both levels with ``make -j3 signoff
SIGNOFF_FLAGS=--release``, which ran from an empty build folder in 38 minutes 36 seconds,
beside a run of the test command, and gave SIGNOFF PASS for the tile and the top with
the release bars. The run is recorded in ``runs/release_2_0.rst``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Function
     - a third photon lane: each crossing keeps its three most energetic clusters, the
       result carries three lane fields (``res_data`` 120 bits, crossing number at
       [115:108], status at [119:116]), TBL_SEL accepts lanes 0 to 2, ID reads
       0x544F4613
   * - RTL
     - ``N_LANES = 3`` in ``tof_pkg``, and the levels named ``tof3_tile`` and
       ``tof3_top``; no other change
   * - Layout
     - both outlines derived from the measured tile (``flow/outline.tcl``): tile 756.00
       by 858.06 um, top 2702.70 by 2079.00 um (5.619 mm2), with the channel, west gap,
       strips and spine sized by global-route trials; placement density 0.6, the SRAM
       clocks 1.0 ns ahead of their strips, new pin assignments of both levels
   * - Views
     - new names (``tof3_top.*``, ``tof3_tile.*``), written as in release 1.2 at
       sign-off's corner parasitics, one corner per session
   * - Test
     - the bench at three lanes with every lane-touching run reaching lane 2; five scan
       chains of 3,997 or 3,998 flops on clk (each tile's chain behind the top's) and
       88 on ``cfg_clk``; every spare is free

Figures
~~~~~~~

All figures come from the release run of commit 781a84d, and release 1.2's from its
own release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof3_tile``
     - ``tof3_top``
     - ``tof_top`` (release 1.2)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.191 ns
     - +0.992 ns
     - +1.175 ns
   * - Hold slack, fast corner
     - +0.070 ns
     - +0.044 ns
     - +0.066 ns
   * - Static IR drop, worse rail
     - 0.039%
     - 0.287%
     - 0.248%
   * - Power, sustained workload (veto off)
     - 7.92 mW
     - 54.73 mW (goal 60 mW)
     - 44.86 mW
   * - Synthesized / placed cells
     - 22,895 / 26,306
     - 14,134 / 21,097 (bound 21,370)
     - 10,886 / 16,450
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 93.3% / 90%
     - 96.7% / 75%
     - 93.3% / 70%

The own checks passed on the same layouts: scan shift through all six chains, the
four-state reset runs, the unit tests and their fault runs, current density at both
levels, flat timing of every group at both corners, the floorplan, pin, scan and spare
targets, OpenROAD's antenna check of the final top (0 violations), the stricter antenna
deck (31 rules, 0 markers), the placed-cell bound and the latency list. The ECO drill
(``eco/spare_pair``) passed its 14 groups, its planted fault included.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as
``scripts/view_checksums.py`` printed them after the release run. A build of the same
flow in the working checkout gave the same eight checksums.

::

   f4b0aa8d721ad52e3a84c450c783e5a3b3fe81ef1a062c1839c39986f92c2719  build/handoff/tof3_tile/tof3_tile.gds
   e1fe0b69d6849fb94aabfbcb94c0bd27ef9f2bc87117b315ba00e2f7bcaf4716  build/handoff/tof3_tile/tof3_tile.v
   4743f3979e4c0fb1c553ac3d88cfa7df09d82b6b69597badace6199c0f9d7019  build/handoff/tof3_tile/tof3_tile_physical.v
   b714fe0e46a8de1b4266b906d3c6505924ef09ad8782e54992b3c0ffb130b755  build/handoff/tof3_tile/tof3_tile.spef
   f75cc1305d436f7cefbefc2706878114f7d420104da068ccfe73cff2610d0355  build/handoff/tof3_top.gds
   bf088077202932b9662a6b62c62a9b496b93d1015f9cc8451d27b11483757109  build/handoff/tof3_top.v
   8e4cc1a67c2b302c6d1920d57a008e4747f89ac671c1ec6318fff6e7790a0a20  build/handoff/tof3_top_physical.v
   d6b9d6ee66afee0a3269299636e13796a623ccf8b8441c2855178248450680d3  build/handoff/tof3_top.spef

Release 1.2
-----------

Release 1.2 of the Amboseli-TOF macro is commit 84090d4. It has release 1.1's
function and replaces it as a drop-in: the outline, the ports, the pin assignment
(place, layer, order), the pins of the LEF abstract and the function at the ports are
release 1.1's, CTRL[2] resets to 0 and ID reads 0x544F4612. The top is laid out again on
all layers with the delayed veto synthesized in, clock gates on seven groups of
seldom-loaded registers and about a quarter fewer placed cells. The tile's layout is
release 1.0's, and its views were written again.

A clean checkout of that commit rebuilds both levels with ``make -j3 signoff
SIGNOFF_FLAGS=--release``, which ran from an empty build folder in 25 minutes 53 seconds, beside a run of the test command and gave
SIGNOFF PASS for the tile and the top with the release bars. The run is recorded in
``runs/release_1_2.rst``, and the plan that led to it in ``runs/recovery_plan.rst``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Function
     - none at the ports. The delayed veto's three copies are ordinary scan flops
       on the chains.
   * - RTL
     - clock gates on the gather registers, the SRAM data registers, the written flags,
       the register read data and the table read-back, each enabled by its registers'
       load condition, and kept open while the core reset is held
   * - Layout
     - the top's placement, repair, ties, diodes and clock trees (``runs/release_1_2.rst``);
       16,450 placed cells at the top against 21,883
   * - Views
     - the Liberty of both levels at sign-off's corner parasitics (capacitance times
       1.12 at slow and 0.88 at fast, the technology LEF's cut resistances); the SPEF
       unscaled. The top's ``clk`` insertion delay grew (slow 0.977 to 1.826 ns against
       0.866 to 1.709 ns), so a chip balanced against release 1.1's views must balance
       again. The LEF's pins and the pin order equal release 1.1's; its obstructions and
       antenna areas changed.
   * - Test
     - five scan chains of 2,832, 2,832, 2,832, 2,833 and 88 flops, the veto's copies
       among them; every spare is free

Figures
~~~~~~~

All figures come from the release run of commit 84090d4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tof_tile``
     - ``tof_top`` (release 1.2)
     - ``tof_top`` (release 1.1)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 34 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.373 ns
     - +1.175 ns
     - +1.002 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.066 ns
     - +0.081 ns
   * - Static IR drop, worst rail
     - 0.047%
     - 0.248%
     - 0.249%
   * - Power, sustained workload (veto off)
     - 6.35 mW
     - 44.86 mW (bar 46.8 mW)
     - 49.28 mW
   * - Synthesized / placed cells
     - 15,300 / 17,422
     - 10,886 / 16,450 (bar 17,500)
     - 12,313 / 21,883
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings
     - the same
   * - Mutants caught, all / control
     - 96.7% / 90%
     - 93.3% / 70%
     - 96.7% / 75%

The own checks passed on the same layouts: scan shift through all six chains, with the
veto's copies named among the top's scan flops, the four-state reset runs, the unit
tests and their fault runs, current density at both levels, flat timing of every group
at both corners, floorplan, pin, scan and spare targets (216 spares tied), OpenROAD's
antenna check of the final top (0 violations), the stricter antenna deck (31 rules, 0
markers), the cell bound and the latency list. The ECO drill (``eco/spare_pair``) passed
its 14 groups, its planted fault included.

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as
``scripts/view_checksums.py`` printed them after the release run. A build of the same
flow in the working checkout gave the same eight checksums. The tile's GDS and netlists
equal release 1.1's; its SPEF differs, because the extraction now takes the technology
LEF's cut resistances.

::

   182642595b2a8b0764fd32e8e89edef727c76a009be5e3de408c201330ab219e  build/handoff/tof_tile/tof_tile.gds
   562ebc89166511023e55e186719d69e86d2368659e6865c94d1f14a82562c724  build/handoff/tof_tile/tof_tile.v
   65cd149388ebb5a908ca547bd3e3a9042e90d4094afd72a5e630790b741b851c  build/handoff/tof_tile/tof_tile_physical.v
   5bced4f0fcf93288e255a3314e25bd359ae4d24a3eb710c7a2e256c543bdd2c4  build/handoff/tof_tile/tof_tile.spef
   a9eda826cfff116845a01186986ff02063370e0e32e127b3148c99878cfa4d3d  build/handoff/tof_top.gds
   2118de976058e55b260c3ced55704d6404a85370e8dca0cef8fabf9d649a927d  build/handoff/tof_top.v
   30154996bbdc92fa5dbcaabedf7628d7205166bb2aad17bd4ca1575c6c844c2b  build/handoff/tof_top_physical.v
   c4c1d8e3ec4999725a36b8c0d9283625906a7a331b086ddff2197c8380ff6c56  build/handoff/tof_top.spef

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock gates' enables are not tested by scan capture, and the bench cannot see the
  bank gate's enable inverted (design review row W8).
* The top's ``clk`` insertion delay in the views grew against release 1.1.
* Eight top mutants survive in the release run's draw, with their reasons in
  ``runs/mutants.rst``; one of them, 93, is now caught by a unit test that sign-off does
  not count.
* The points of release 1.1 below still hold, but for the veto's flops, which are now on
  the scan chains, and the take-effect cycle, which a unit test now checks.

Release 1.1
-----------

Release 1.1 of the Amboseli-TOF macro is commit 45112ba. It adds the delayed veto
on framing disagreement, CTRL[2]: while it is 1, every lane's delayed bit of a result
with status bit 0 set reads 0. With CTRL[2] at its reset value 0 the macro behaves as
release 1.0. The change is metal-only. Release 1.0's routed top keeps every cell, place,
pin and supply shape and its clock tree, and 14 of its spare cells are wired in, with 33
nets routed again. The tile, the SRAMs, the outline, the pins and the pin order are
release 1.0's, and so are the LEF abstract and the pin order view.

A clean checkout of that commit rebuilds release 1.0's layout and then release 1.1 with
``make -j3 signoff SIGNOFF_FLAGS=--release``, which ran from an empty build folder in
21 minutes 11 seconds and gave SIGNOFF PASS for the tile and for the changed macro with the
release bars. The run is recorded in ``runs/release_1_1.rst`` and the change in
``runs/release_1_1_change.rst``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Register map
     - CTRL[2], delayed veto, read and written like CTRL[1:0], reset 0. ID is
       unchanged (0x544F4612). Software tells the releases apart by writing CTRL with
       bit 2 set and reading it back, as the interface document describes.
   * - Result
     - bits 34 and 70 read 0 when CTRL[2] is 1 and bit 80 is 1. A CTRL write applies to
       every result that leaves after ``reg_ack`` rose.
   * - Layout
     - 14 spare cells of the top wired in, 14 nets added and 19 rewired or rerouted, 0
       cells added or moved (``[frozen]``)
   * - Views
     - the top's Liberty and SDC views are release 1.1's. Liberty arcs moved by at most
       0.03 ps. The LEF and pin order equal release 1.0's. The tile's views are
       unchanged.
   * - Test
     - the scan chains are unchanged. The veto's three flops are in no chain.

Figures
~~~~~~~

All figures come from the release run of commit 45112ba.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tof_tile``
     - ``tof_top`` (release 1.1)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 34 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.373 ns
     - +1.002 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.081 ns
   * - Static IR drop, worst rail
     - 0.047%
     - 0.249%
   * - Power, sustained workload (veto off)
     - 6.35 mW
     - 49.28 mW
   * - Synthesized / placed cells
     - 15,300 / 17,422
     - 12,313 / 21,883
   * - ``[frozen]`` against release 1.0
     - n/a
     - 0 cells added, moved, removed or resized, 33 nets rerouted
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings

The own checks passed on the same layouts: scan shift through all six chains on the
changed netlist, the four-state reset runs with the new flops, the unit tests, current
density (worst 47.6% of the limit), floorplan, pin, scan and spare targets (14 spares
used, 202 still tied), the stricter antenna deck (0 markers), flat timing of every group
at both corners, and the timing of the change's nets (worst setup +2.324 ns, hold
+0.228 ns).

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as
``scripts/view_checksums.py`` printed them after the release run. An independent
rebuild of the same commit in the working checkout gave the same eight checksums. The
tile's netlists and SPEF equal release 1.0's. Release 1.0's GDS carried the date of its
merge in its headers, so its GDS checksums cannot be repeated, and its GDS is compared
with a rebuild by content instead.

::

   182642595b2a8b0764fd32e8e89edef727c76a009be5e3de408c201330ab219e  build/handoff/tof_tile/tof_tile.gds
   562ebc89166511023e55e186719d69e86d2368659e6865c94d1f14a82562c724  build/handoff/tof_tile/tof_tile.v
   65cd149388ebb5a908ca547bd3e3a9042e90d4094afd72a5e630790b741b851c  build/handoff/tof_tile/tof_tile_physical.v
   174d992eef7c7021e99d346cf5747ed76284b4965d1ed22c373e114e013327fe  build/handoff/tof_tile/tof_tile.spef
   25f35f1447314e84b825bc9841a8406b814582c181d78107d5fafc7998e9f65d  build/handoff/tof_top.gds
   eb753c5995a7e76a30f48ce5e579d609a43b93fac11944987aae7e90aa5cd36f  build/handoff/tof_top.v
   1dbbf70e987bda185ab7b2a18c3310684636f33b8dac0d45f9c63cbc080ae4b4  build/handoff/tof_top_physical.v
   abab14d30b55ff93ca4db73af9c85d048b0f76cd8a77b94959eb64d71386e27b  build/handoff/tof_top.spef

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The delayed veto's three flops are outside the scan chains. A stuck-at fault on one
  copy, its reset or the vote's first stage is seen by no test and removes the upset
  protection of CTRL[2] (design review row V1).
* The bench checks the take-effect of a CTRL[2] write from the pins, so a veto that
  came up to about 12 cycles late would pass it.
* Six top mutants survive, and one tile mutant with the tile bench (three by the project
  bench alone), with their reasons in ``runs/mutants.rst``. No mutant was drawn on the
  new lines of the change.
* The points of release 1.0 below still hold, but for the empty change, which is
  retired, and the pin order, which is now committed and held by the floorplan check.


Release 1.0
-----------

Release 1.0 of the Amboseli-TOF macro (``tof_top``) is commit 8087a90. It holds the
frozen RTL at two photon lanes, four evaluator tiles hardened as ``tof_tile``, four
SRAMs and the top-level logic, routed in IHP SG13G2 on an outline of 2294.84 um by
1765.26 um. A clean checkout of that commit rebuilds every view with
``make -j3 signoff SIGNOFF_FLAGS=--release``, which ran from an empty build folder in
24 minutes 27 seconds and gave SIGNOFF PASS at both levels with the release bars. The run is recorded
in ``runs/release.rst``.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, testbench, reference model
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``
   * - Constraints of the functional and scan shift modes
     - ``constraints/``
   * - Layout scripts of both levels, spare cells and the ECO stage
     - ``flow/``, ``eco/``, the Makefile and its includes
   * - Sign-off configurations and open items
     - ``signoff/``
   * - LEF, Liberty (slow, typical, fast), SDC (func, shift) and pin order of each
       level
     - ``handoff/``, committed and held equal to the rebuilt ones by sign-off
   * - GDS, logical and physical netlists and SPEF of each level
     - rebuilt by ``make handoff-all`` under ``build/handoff``, with the checksums below

Figures
~~~~~~~

All figures come from the release run of commit 8087a90.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tof_tile``
     - ``tof_top``
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - Setup slack, slow corner, 8.316 ns
     - +0.373 ns
     - +1.002 ns
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.081 ns
   * - Static IR drop, worst rail
     - 0.047%
     - 0.249%
   * - Power, sustained workload
     - 6.35 mW
     - 49.28 mW
   * - Synthesized / placed cells
     - 15,300 / 17,422
     - 12,278 / 21,883
   * - Spare cells
     - 192
     - 216
   * - Flat timing, broadcast and gather (setup slow / hold fast)
     - n/a
     - +3.420 / +0.247 ns, +2.795 / +0.244 ns
   * - Latency of the sustained run
     - n/a
     - 20 cycles on all 1,024 crossings

The own checks passed on the same layouts: scan shift through all six chains, the
four-state reset runs, the unit tests, current density (worst 47.6% of the limit),
floorplan, scan and spare targets, and the stricter antenna deck (0 markers).

Checksums of the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the views that are rebuilt and not committed, as
``scripts/view_checksums.py`` printed them after the release run. The flow repeats
exactly at its pinned thread count, so a rebuild of the same commit gives the same
files.

::

   afa3f28d15a73b6bc6cc31c9d4f2e4d5b7c682ff77482b6ee5c14e8a35acd1e7  build/handoff/tof_tile/tof_tile.gds
   562ebc89166511023e55e186719d69e86d2368659e6865c94d1f14a82562c724  build/handoff/tof_tile/tof_tile.v
   65cd149388ebb5a908ca547bd3e3a9042e90d4094afd72a5e630790b741b851c  build/handoff/tof_tile/tof_tile_physical.v
   174d992eef7c7021e99d346cf5747ed76284b4965d1ed22c373e114e013327fe  build/handoff/tof_tile/tof_tile.spef
   2bcc0fc133a04395a6d11fbf0bf8a1946b1b5ef8028575aa1bfdcc02d8820109  build/handoff/tof_top.gds
   44a59acffa6d302040a5da75e45e7be59005a09d9edfd20b40558d6b622e0f81  build/handoff/tof_top.v
   44587791df80022827207f201415a158535e64ff465135e5c3485189fc9b46be  build/handoff/tof_top_physical.v
   7539276d5513f178fdb3e0291b4dd419e08868c393b1b8ba8e1b2e3a1e4ca17d  build/handoff/tof_top.spef

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The empty change in ``eco/`` gives back the released DEF byte for byte. The sign-off
  command does not run ``[frozen]`` on a DEF equal to its start, so those items stand as
  tool rows in ``signoff/pending`` and ``make eco`` compares the files instead.
* Seven top mutants and one tile mutant survive, each with its reason in
  ``runs/mutants.rst``. The bank double-error mutant is caught only by the bank upset
  unit bench, which the sign-off command does not count.
* The parasitics come from the kit's one extraction rule set. The hand-off SPEF and
  views are at nominal RC, and the slow Liberty is about 0.3 ns more optimistic in
  minimum period than the same view written with the capacitance scaled by 1.12.
* ``N_LANES`` is 2, so the result word is 84 bits and the macro has four SRAMs, where
  the requirements name 120 bits and six SRAMs.
* The whole macro has 91,571 placed cells, about a fifth over the requirements'
  estimate of 76,000, mostly repair buffers, antenna diodes and tie cells at the top.
* The pin order is written by the flow from the floorplan's rules and has moved between
  layouts, so the chip must take its pins from this release's views.
* The register access time of about 500 ns is an estimate from the handshake's
  synchronizers.
