C2: the flow's extraction against sign-off's
============================================

The route stage of the top sizes each lane's clk buffer on extracted wires, and since run
P7 it has aimed the lanes' leads at +0.03 ns at the slow corner. That offset stood in for a
difference between the flow's extraction and sign-off's: on the routed 2.0 top sign-off
gave the clock nets a median of 0.926 of the flow's capacitance. This run finds the cause,
moves the flow onto sign-off's figures and measures the leads again. All figures are from
release 2.0's release run R7 (commit a980a90): the top's ``8_route.odb`` and final DEF
(md5 4ac3befe) and the lane's, copied into a working build, with the router at four
threads.

How each side extracts
----------------------

The flow extracts in the route session, on the database in memory, with the platform's
``rcx_patterns.rules``, and writes each corner by rewriting the SPEF's ``C_UNIT`` line
(1.12 at slow, 0.88 at fast). Sign-off reads the flow's final DEF with the LEFs into
OpenROAD, sets the cut resistances of each via layer, selects model 0 of the kit's
``IHP_rcx_patterns.rules``, extracts with OpenRCX and scales the corners by ``C_UNIT``.

We extracted the top's R7 layout in four ways and compared the SPEFs net by net. The flow's
way was its own session set-up on ``8_route.odb``. The sign-off's way in the router was the
LEFs, the DEF, the cut resistances and the model, exactly as sign-off's script has them.
The sign-off's way in OpenROAD ran that same script. The last was the router with an older
extraction engine. The candidates fell out as follows:

=============================  =============================================================
Candidate                      Finding
=============================  =============================================================
Rules file                     The same file byte for byte. The platform's
                               ``rcx_patterns.rules`` links to a copy of the kit's.
Corner scaling                 The same. Sign-off's three SPEFs differ only in ``C_UNIT``
                               (1, 1.12, 0.88), as do the flow's.
Cut resistances                The same figures (the technology LEF's, 22, 20, 4 and 2.2
                               ohm), so resistance agrees within 1% on every class but
                               the trunks.
Database or DEF                No effect. The router gave ratio 1.000 on every net between
                               its session on the database and the sign-off's way on the DEF.
Coupling threshold             No effect on totals. Sign-off grounds couplings under
                               0.1 fF, and the same threshold in the router changed no
                               total.
Extractor                      The whole difference. OpenROAD's run reproduced sign-off's
                               SPEF to ratio 1.000 on every net.
=============================  =============================================================

Cause
-----

The kit's rules give, for each layer and context, a coupling only at the minimum spacing.
At every larger spacing the coupling column is 0 and the capacitance goes to ground, for
example Metal2 over Metal1::

    0.21 0.000117057 1.80866e-05 0.00022
    0.42 0 8.77992e-05 0.00022

OpenRCX follows that. The router's default engine still couples neighbours beyond the
minimum spacing. It kept a median of 32% of a clock net's capacitance as coupling, against
5% in sign-off, and its totals came out higher. The tree's clock nets run at twice the
minimum spacing, so they differ most. An older extraction engine of the router reads the
tables as OpenRCX does. With it, the median coupling share fell to 4% on clock nets and 29%
on signal nets, against sign-off's 5% and 29%.

The clock trunks are a second and separate difference. They carry twice the minimum width
(``clock_trunk``, 0.4 um on Metal2 to Metal5). The kit's rules hold one width a layer, and
OpenRCX takes every wire at that width, so sign-off gives the trunks 1.48 times the
router's resistance and 0.87 of its capacitance. We confirmed both causes on a copy of the
DEF without the trunk rule, whose trunks are minimum-width wires. There OpenRCX gave the
trunk ``clknet_0_clk_root7737`` 659.5 ohm and 119.0 fF, against 660.2 ohm and 127.2 fF with
the rule in place. The router gave it 658.9 ohm, against 450.6 ohm with the rule. With the
older engine on that copy, the trunks matched sign-off at 0.999 in capacitance and 1.001
in resistance.

Ratios
------

The median of sign-off's total capacitance over the flow's, net by net. The nets are those
of 5 fF or more in the flow's extraction, grouped by the layer that holds most of their
length. Before is the flow as it stood and after is the flow with the older engine.

======================  ======  ========  ========
Top, class and layer    Nets    Before    After
======================  ======  ========  ========
Clock, Metal2           272     0.921     1.000
Clock, Metal3           221     0.932     0.997
Clock, Metal4           62      0.944     0.979
Clock, Metal5           92      0.933     0.966
Clock, TopMetal1        10      0.875     0.978
Clock, all              657     0.926     0.994
Trunks, all             8       0.860     0.875
Signal, Metal1          101     0.991     1.006
Signal, Metal2          2,735   0.954     0.990
Signal, Metal3          4,554   0.976     0.992
Signal, Metal4          994     0.996     1.000
Signal, Metal5          512     0.974     0.988
Signal, TopMetal1       154     0.970     0.983
Signal, all             9,050   0.973     0.992
======================  ======  ========  ========

After the change the filter keeps one net fewer among the clock nets and the trunks, and
110 fewer signal nets. Resistance stays within 1% on every class but the trunks (1.47
before, 1.48 after). The lane's R7 layout against sign-off's lane SPEF shows the same
pattern:

======================  ======  ========  ========
Lane, class             Nets    Before    After
======================  ======  ========  ========
Clock, all              684     0.931     0.999
Clock, Metal5           92      0.917     0.944
Signal, all             9,680   0.974     1.001
======================  ======  ========  ========

Fix
---

The tool settings now hand every router session a script that selects the older engine
(Tools, Notes on the tools). Both route stages source it before they extract, so the
route stage's hold extraction, the final SPEFs and the views built from them all follow
sign-off's reading of the rules. The stages before routing do not extract and are not
affected.

Leads
-----

These leads are on R7's layout, and a positive lead means that the lane's port registers
come early.

========  ==================  ==================  ==================
Lane      Flow before         Sign-off            Flow after
          slow / fast (ns)    slow / fast (ns)    slow / fast (ns)
========  ==================  ==================  ==================
u_lane0   +0.065 / +0.008     +0.030 / +0.003     +0.045 / +0.000
u_lane1   +0.050 / -0.009     +0.018 / -0.021     +0.028 / -0.017
u_lane2   +0.053 / +0.013     +0.027 / +0.014     +0.029 / +0.004
u_lane3   -0.009 / -0.031     -0.053 / -0.043     -0.034 / -0.040
========  ==================  ==================  ==================

Before the change the flow read the leads 0.026 to 0.044 ns above sign-off at slow (mean
0.034). After it the gap is 0.002 to 0.019 ns (mean 0.011). At fast it went from -0.001 to
+0.012 ns (mean 0.007) to -0.010 to +0.004 ns (mean -0.001). The flow's slow arrivals, at
lane 0 for example, stand at 2.287 ns for the hub's link registers and 1.034 ns at the clk
pin, against 2.256 and 1.018 ns in sign-off. With sign-off's trunk parasitics read over the
new extraction, the clk pins match sign-off to 0.0001 ns. The hub, whose tree hangs below
the first trunk nets, moves to 2.268 ns, and the gap in the leads is then 0.008 to
0.012 ns. What remains is therefore mostly the hub's own tree. A few long clock nets there
keep less capacitance in sign-off, such as ``clknet_8_1_0_clk_root7737`` (1,244 um,
mostly Metal5, 0.849) and ``clknet_3_0_0_clk_root7737`` (1,970 um, 0.945).

The offset does not go entirely. We set the route stage's target to +0.01 ns at slow and
kept 0 at fast, which is the mean gap that we measured after the change. The trunks alone
would move single lanes by up to 0.01 ns either way but not the mean.

Route stage on R7's global route
--------------------------------

The new route stage ran from R7's ``7_grt.odb`` with the new target. It made the same
choices as R7 (lanes 0 to 2 lose their buffer, and lane 3 keeps its buf_16). The hold
repair on the new extraction added 899 hold cells against R7's 911. The detailed route
ended clean after two calls, and the gcell table ended 4 tracks over, as in R7. Sign-off's
script was run in OpenROAD on this top's final DEF, and the leads were read on both
extractions:

========  ==================  ==================
Lane      Flow, final         Sign-off's
          slow / fast (ns)    slow / fast (ns)
========  ==================  ==================
u_lane0   +0.045 / +0.000     +0.030 / +0.003
u_lane1   +0.028 / -0.017     +0.018 / -0.021
u_lane2   +0.029 / +0.004     +0.027 / +0.013
u_lane3   -0.034 / -0.040     -0.053 / -0.043
========  ==================  ==================

The route stage's own timing gave setup +0.897 ns at slow and hold +0.128 ns at fast,
against +0.902 and +0.124 ns in R7. The route stage of the lane, run again from R7's lane
``7_grt.odb``, wrote the same final DEF as R7 (md5 897535f8). Its new final SPEF holds
0.999 of sign-off's median on the clock nets and 1.001 on the signal nets.

The route stage skipped the sizing and the hold repair without a word when the detailed
route ended with violations. It now writes one line to the log and to
``lane_latency_routed.rpt``. To see it, the stage's script was run with every tool
command stubbed and a report with two violations, which gave::

    lane latency not sized and hold not repaired on extracted wires: 2 router violations left after 4 calls

The script before the change printed nothing on the same input.

Failed and unchecked
--------------------

- The trunks still differ (0.875 in capacitance, 1.48 in resistance) because the kit's
  rules hold minimum widths only. Which figure is nearer the silicon was not checked. If
  the router's is nearer, sign-off over-states the trunks' resistance.
- The hub's long clock nets on Metal5 and TopMetal1 keep a median of 0.966 and 0.978. The
  supply straps are not the reason, because a DEF without the supply nets gave the same.
  Neither is the neighbour search or the context depth, because ``-cc_model`` and
  ``-context_depth`` changed nothing. It was not traced further.
- The sizing made the same choices as R7 on this top. Whether the old target would have
  made other choices on the new extraction was not tried. In sign-off's extraction, lane 3
  still trails by 0.053 ns at slow and lane 0 leads by 0.030 ns.
- Flat timing, the sign-off command and the whole flow were not run. P7's filter counted
  664 clock nets on the same layout, and ours counts 657 clock nets and 8 trunks. Both give
  a median of 0.926.
- The specification's clock tree section and the README's known issues still give the
  0.03 ns target and say that the cause was not found.
