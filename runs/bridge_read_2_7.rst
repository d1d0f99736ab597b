Register bridge: a read that meets a core reset
================================================

Release 2.6's bridge reloaded ``read_data`` at every ``core_done``. A core reset clears the
core side of the handshake but not an acknowledge already in the first stage of
``u_ack_sync`` on ``cfg_clk``, and ``request`` is still high, so the core performs the read
again after its reset. The stale acknowledge then completes the request on the
configuration side while the repeated read reloads ``read_data``, so ``reg_rdata`` could copy
a word that was changing. The constraints gave ``read_data`` a bound of one ``clk`` period
and no hold check, and the sign-off configuration waived the crossing as held from the
core's completion, which did not hold in this case at the rated clocks.

Fix
---

``read_data`` is loaded only at the core's first completion of a request (commit 4d95a13).
A flag ``answered`` is set by ``core_done`` and cleared once a second synchronizer of the
request, ``u_request_held_sync``, sees the request dropped. Neither has the core reset, so
a repeated access after a core reset finds the flag set and leaves the word as it was. The
set wins over the clear, since the two synchronizers of the request may resolve one cycle
apart. The new synchronizer joins the request's crossing exception and its sign-off entry,
and the read data's waiver now says what holds. The interface states what such a read
returns: the register's value from before the reset if the core answered the read before
the reset, and its value after the reset otherwise.

The held write enable, address and data were checked against the same case. The core
samples them again at the repeated access, while the request is still up, so they are
steady then. Their waiver now says that they are sampled once more after a core reset.

Tests
-----

``make unit-reg-reset-read`` runs the whole top RTL at 8.316 ns and 50 ns. Every read first
writes THR_DT or OFFSET to a value other than its reset value, and then reads it with a
20 ns core reset placed 0 to 100 ns after the core's acknowledge in 0.1 ns steps, or 0 to
40 ns after acceptance, with a read without a reset at every tenth step. The clocks drift
104 ps per ``cfg_clk`` period, so acceptance meets every 0.1 ns bin of the ``clk`` phase.
The bench fails when ``read_data`` changes within one ``clk`` period before a ``cfg_clk``
edge at which ``complete`` is high, when a read returns a word other than the one due, or
when an access times out. ``make unit-reg-reset-read-fault`` runs it on release 2.6's
reload.

.. list-table:: Bench runs (``build/unit``)
   :header-rows: 1

   * - Bridge
     - Reads (with reset)
     - Copies within 8.316 ns of a change
     - Closest change before a copy
     - Words other than the one due
     - Result
   * - current
     - 1,543 (1,402)
     - 0 of 3,086
     - 100.310 ns
     - 0 (1,252 old values, 291 reset values)
     - pass
   * - release 2.6's reload
     - 1,543 (1,402)
     - 82 of 3,086
     - 0.142 ns
     - 674
     - fail

The bridge's unit proof has two new tasks (``tests/formal/README.rst``). ``bridge_answer``
proves, from any phase of the clocks with ``cfg_clk`` rising only after two ``clk`` edges and
``core_done`` free, that ``read_data`` never changes while a completion is on its way to
``reg_rdata``, and that the held fields never change while the core may sample them. The
copy with release 2.6's reload fails at step 40, in a trace with the stale acknowledge and
the repeated access, and a copy that takes the fields at every edge of a request fails the
second guarantee at step 24. With ``cfg_clk`` as fast as ``clk`` the current bridge fails
the first guarantee too, as it fails the one-access guarantee, so the interface now rates
``cfg_clk`` at 50 ns or slower.

Weaknesses, as the runs show them: an RTL simulation cannot give a torn word, so the bench
judges the timing of the change against the copy edge. A read's first acknowledge rises
25 to 34 ns after acceptance, so it never comes just before a ``cfg_clk`` edge. A core reset
asserted while ``core_done`` is high but before the edge that would take it clears
``core_done``, and the read then returns the value after the reset. The bench does not reach
that case. ``answered`` and its synchronizer have no reset and clear once ``clk`` has run
three edges with the request dropped. ``clk`` may stop only while ``rst_n`` is asserted, and
then the bridge sees the core in reset two ``cfg_clk`` edges later and accepts nothing until
the core has left reset, which takes ``clk`` edges. A request accepted in those two edges
needs a completed handshake of at least three ``cfg_clk`` edges before it. We reasoned this
and did not run it, since the proofs and the bench keep ``clk`` running.

Layout
------

The change adds three flops and a few gates to the top, and the top is laid out again. The
tile is unchanged.

The first run (commit 4d95a13, the flow of release 2.6) passed sign-off's slack at +0.779
ns, 23 ps over the grade, with 22,769 placed cells. It failed the record check, since the
cell area rose from 490,474 to 517,040 um2, and the rebuilt views differed, as they must.
The own check ``make fill-timing`` failed: with the fill counted, the top group read +0.724
ns against the bound of +0.756 ns (a loss of 54 ps, against 22 ps in release 2.6). Two
families of paths were under +0.85 ns:

* The voted core reset into about 1,700 reset pins. Placement's repair had buffered it as
  chains of up to twenty buffers, mostly ``sg13g2_buf_1`` at seven or eight loads each, and
  the recovery path into lane 0's bank stages took 6.3 ns (+0.810 ns at sign-off, +0.728
  ns with the fill). In a rebuild of release 2.6 the same net had 312 such buffers, and its
  worst recovery path read +1.89 ns in the flow's own final timing.
* The SRAM capture registers of lane 1 into its table address and write data. The path
  began at ``bank_q[6]``, an ``sg13g2_sdfrbpq_1`` driving 121 fF at a slew of 0.77 ns, 0.87
  ns from clock to output.

The flow's log showed why the repair after the tree left them. It stopped at +0.722 ns
against its aim of +0.85 ns, with the tool's message that further steps gained less than
they cost by its default weight of area against period, and that the core had room (155%
of the cells' area free). In the rebuild of release 2.6 the same stage started at +0.620 ns
before the repair and ended at +0.775 ns. Here it started at +0.282 ns.

Three changes went into the second run (commit 9c38350), each for one of these causes:

* The core reset gets a placed buffer tree after placement, built like the scan enable's:
  the repair's buffers come out, and levels of at most eight loads, ``sg13g2_buf_4`` at the
  leaves and ``sg13g2_buf_8`` above, each lane strip with its own branch (245 buffers in
  place of 305).
* Before the repair after the tree, every ``sg13g2_sdfrbpq_1`` with more than 60 fF on its
  output in the placement estimate becomes ``sg13g2_sdfrbpq_2`` (94 flops, nearly all
  capture and write registers of the lanes' SRAMs).
* That repair weighs area at 10% for 1% of the period, for its own run.

.. list-table:: The top, flow's estimate and sign-off (slow setup, fast hold, ns)
   :header-rows: 1

   * - Run
     - Tree, before repair
     - Tree, after repair
     - Global route
     - Final (flow)
     - Sign-off setup
     - Sign-off hold
     - Placed cells
   * - rebuild of release 2.6 (53e13f7)
     - +0.620
     - +0.775
     - +0.314
     - +0.805
     - +0.880 (release run)
     - +0.100 (release run)
     - 22,340
   * - first run (4d95a13)
     - +0.282
     - +0.722
     - +0.388
     - +0.705
     - +0.779
     - +0.058
     - 22,769
   * - second run (9c38350)
     - +0.343
     - +0.869
     - +0.414
     - +0.951
     - +1.039 (``--only slack,electrical``)
     - +0.076
     - 22,694

The worst paths of the second run are the gather into ``u_reduce``'s best chi2, as in
release 2.6, and the core reset is off the list.

Both runs place the top with 5.6% more cell area than release 2.6 (518,029 against 490,474
um2 in the second), from placement's repair. Its estimate found 9 endpoints failing, the
table address registers of lane 2 at -0.369 ns, and its first step resized 3,893 cells.
The top then held 1,093 ``sg13g2_sdfrbpq_2`` and 529 ``sg13g2_buf_16`` against 7 and 62 in
release 2.6, whose placement met and resized nothing. Synthesis gave the same kinds of
cells in both, with the three new flops. No bound is on the cell area, the placed cells stay
within every bound, and the sustained power reads 52.40 mW against 52.80 mW. The flow's estimate was not split by the
three changes, since each was put in for a cause that the first run showed. The full
sign-off and the own checks of this layout are in the release record.
