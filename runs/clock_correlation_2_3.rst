Clock correlation between the flow and sign-off
===============================================

The top's clock tree read about 10% slower in sign-off than in the flow's final report, and the
flow's constraints carry a margin for it (``set_input_delay -min -0.1`` on the core's inputs in
``constraints/tof3_top.flow.sdc``, see ``runs/release_2_2_closure.rst``). We traced the
difference on the flow's build of commit f188a4c (``build/tof3_top``) against sign-off's run of
the same commit (``build/signoff_top_full``), both on the same ``final.def``.

What was compared
-----------------

Most of the setup turned out to be the same on both sides. The cell Liberty files, the corners
(slow 1.08 V 125 C, fast 1.32 V -40 C), the 5% early and late derates, the ``sg13g2_buf_4``
input drivers and the 1.12 and 0.88 capacitance scales in the SPEF's unit are the same. Coupling
is grounded at full value by both timers. Sign-off times one corner a session and the flow both
corners in one session, but the capture leaf came out the same (0.9816 ns) both ways in
OpenROAD. OpenROAD and the router's own timer agree within 0.4 ps on the same SPEF (0.9816
against 0.9820 ns).

The parasitics do not agree. Total capacitance per net matches sign-off's within a few percent
(median ratio 1.02), but the flow's resistance was much lower:

========================  ===========  ==============  ===========
net                       flow (ohm)   sign-off (ohm)  fixed (ohm)
========================  ===========  ==============  ===========
``clknet_0_clk``          593.3        973.8           971.3
``clknet_4_2_0_clk``      886.6        1375.8          1372.6
``clknet_leaf_18_clk``    456.6        964.3           960.6
``clknet_leaf_74_clk``    308.9        797.6           794.9
``net67990`` (data)       88.3         124.7           124.3
========================  ===========  ==============  ===========

Over all 20,868 nets above 50 ohms, the flow's resistance had a median of 0.576 times
sign-off's.

Cause
-----

``kit_cut_resistances`` in ``flow/extraction.tcl`` read the cut resistances out of the
technology LEF with one pattern from ``LAYER name`` to ``END name``. The name was not bounded,
so the match for Via1 ran on to ``END Via1_DC2R`` in the via definitions and swallowed every
cut layer after it. The procedure returned only Cont (22 ohm) and Via1 (20 ohm), and Via2 to
Via4 kept the 2 ohm of the platform's ``setRC.tcl`` (TopVia1 0.4, TopVia2 0.22) in the
extraction and in the estimates. The clock nets run on Metal2 to Metal5 with many via stacks,
so they lost the most. Sign-off sets all seven cuts from the LEF (20, 4 and 2.2 ohm). The
missing resistance slows the long branches most (``clkbuf_5_3_0_clk`` +24%,
``clkbuf_4_2_0_clk`` +15% at the fast corner) and the short ones hardly at all.

Fix
---

The procedure now reads the LEF line by line and stops with an error if a cut layer has no
resistance. The routed extraction of both levels (``extract_routed``) and so the flow's final
reports and the timing views take all seven. We re-ran the timing part of
``flow/top/final.tcl`` (extraction, both corners) on ``build/tof3_top/final.odb``, before and
after the change. Hold path ``cl_data[78]`` to ``u_in_stage.cl_word_q[67]``, fast corner, each
stage as the wire into the buffer plus the buffer:

=========================================  =========  =========  =========
stage (ns)                                 before     after      sign-off
=========================================  =========  =========  =========
``clkbuf_pin_clk``                         0.0585     0.0568     0.0583
``clkbuf_0_clk``                           0.1527     0.1644     0.1630
``clkbuf_2_1_0_clk``                       0.0814     0.0930     0.0932
``clkbuf_3_1_0_clk``                       0.0816     0.0850     0.0845
``clkbuf_4_2_0_clk``                       0.0808     0.0931     0.0931
``clkbuf_5_3_0_clk``                       0.0893     0.1107     0.1106
``clkbuf_6_3_0_clk``                       0.0469     0.0476     0.0474
``clkbuf_7_3__f_clk``                      0.0502     0.0495     0.0496
``clkbuf_leaf_4_clk``                      0.0553     0.0593     0.0594
``clkbuf_9_2__f_clk``                      0.0582     0.0610     0.0612
``clkbuf_leaf_18_clk``                     0.0729     0.0811     0.0810
``clkbuf_11_11__f_clk``                    0.0784     0.0820     0.0814
``clkbuf_leaf_74_clk``                     0.0678     0.0690     0.0683
capture leaf ``cl_word_q[67]/CLK``         0.9820     1.0626     1.0615
``input67990`` (``sg13g2_dlygate4sd3_1``)  0.2546     0.2545     0.2536
reference register                         0.8847     0.9457     0.9463
hold slack (func constraints)              0.2100     0.1905     0.1909
=========================================  =========  =========  =========

At the slow corner the capture leaf moves from 2.3659 to 2.4280 ns (sign-off 2.4235) and
``clkbuf_5_3_0_clk`` from 0.1901 to 0.2159 ns (0.2155). The sign-off column is sign-off's SPEF
(``build/signoff_top_full/parasitics``) re-timed in OpenROAD, which gives sign-off's own slack
for this path (0.1909 ns in its ``sta.tsv``). The reference register is the one nearest the
mean clock arrival, so it moves with the parasitics (``photon_r2[5]`` of lane 0 before,
``u_reg_file.copy[0][16]`` after, ``u_bcast.bc_tcl[1]`` in sign-off). With the func constraints, the whole design after
the fix reads what sign-off reads:

=====================  ========  ========  ========
worst slack (ns)       before    after     sign-off
=====================  ========  ========  ========
slow setup             0.664     0.772     0.777
slow hold              0.189     0.252     0.253
fast setup             2.471     2.558     2.558
fast hold              0.088     0.081     0.079
=====================  ========  ========  ========

On the 284 input-port hold endpoints, the flow's slack minus sign-off's ranged from -0.116 to
+0.107 ns at the fast corner before the fix and from -0.014 to +0.006 ns after (-0.014 to
+0.021 ns at the slow corner, with reports rounded to 10 ps).

Input-port margin
-----------------

The -0.1 ns minimum input delay was set for the 0.098 ns that sign-off put on the input stage's
leaf. With the fix the routed extraction shows that difference too, so the flow's final report
now reads what sign-off reads. The margin itself serves the repair stages, which time on
estimates, not on the extraction.

Trial P3 of release 2.3 (``runs/release_2_3.rst``) gave the estimates the LEF's resistance on
every cut as well and removed the margin. At global route the estimates then read the fast
corner's hold at -0.372 ns (TNS -50.8 ns, 481 endpoints, the worst on a scan input of
``g_lane[0].u_lane_mem.read_live[3]``) where the tree stage had read +0.050 ns, repair added
1,017 hold buffers, and the top's placed cells rose from 22,239 to 23,290, over the bound of
22,872. The routed layout of release 2.2, extracted with the same cuts, reads +0.081 ns, so
the estimates overstate the vias' share of the global routes. Why they do was not traced.

So the estimates keep the LEF's resistance for the contacts and Via1 only, as before the fix
(``estimate_cut_resistances``), the routed extraction and the views take every cut from the
LEF, and the margin stays, with the reason above in ``constraints/tof3_top.flow.sdc``.
Making the estimates agree with the extraction would need the tree stage's SRAM branch and
leaf tuning to be read again on them, which this release does not do.

Not checked
-----------

Only the func mode was
compared, not shift. Sign-off's copies of the SRAM Liberty files differ from the platform's and
were not compared (they are off this path, and the re-timed slack matches sign-off's). In
OpenROAD, 144 lines of the flow's SPEF and 439 of sign-off's name reset-synchronizer instances
with a ``/`` in their names and are not annotated. They are off every path above.
