C1: balancing the top's clock tree against the lanes' port registers and the clock gates
=========================================================================================

The top's tree of release 1.0 (and 1.1, whose ECO left the tree alone) was rebuilt at
3e6d553 with ``make grt-top`` and read at the tree stage (``6_cts.odb``) and after global
route (``7_grt.odb``). Two things leave it unbalanced: the lanes' clk pins are balanced
against the wrong register of the lane, and the registers behind the hub's clock gates come
late. Figures below are from the place-and-route tool's timer. Flat figures read both
netlists with the top on placement estimates of the stage's layout and the lane on the
flow's own extraction of each corner. Arrivals are the mean of early and late.

Cause
-----

Lane latency
~~~~~~~~~~~~

The lane's timing view gives its clk pin one insertion delay, ``max_clock_tree_path``, which
is the latest late arrival of any of the lane's 4,315 registers. The tree builder balances
the pin against that figure. The lane's port registers, the 83 behind the link ports
(38 capture, 45 launch), are clocked well before it. Timed in the routed lane with the
view's parasitics and SDC and a sharp edge at clk:

=============================================  ===============  ===============
Lane, after its clk pin (ns)                   slow             fast
=============================================  ===============  ===============
View, ``max_clock_tree_path`` (sharp edge)     1.271            0.573
All registers, earliest early, latest late     1.054, 1.335     0.447, 0.602
Port registers, mean                           1.163            0.508
=============================================  ===============  ===============

At the tree stage the lanes' pins arrive at 0.93, 0.93, 0.98 and 0.98 ns (slow) against a
mean of 2.273 ns for the hub's 2,706 ungated clk registers, so the tree has allowed 1.30 to
1.35 ns behind each pin, the view's figure at the pin's edge with the late derate. The
port registers then stand 0.07 to 0.16 ns ahead of the hub's link registers at slow and
about 0.10 ns at fast. The flat
report (``link_skew``, capture less launch) reads the same at both stages, since the global
route stage leaves the tree alone:

========  ===========  ==============  ==============
Lane      Direction    slow            fast
========  ===========  ==============  ==============
u_lane0   hub to lane  -0.157          -0.099
u_lane0   lane to hub  +0.141          +0.096
u_lane1   hub to lane  -0.162          -0.109
u_lane1   lane to hub  +0.135          +0.112
u_lane2   hub to lane  -0.072          -0.100
u_lane2   lane to hub  +0.103          +0.101
u_lane3   hub to lane  -0.088          -0.098
u_lane3   lane to hub  +0.091          +0.095
========  ===========  ==============  ==============

The lanes' links thus launch early into the hub (hold) and capture early from it (setup).
The top's own checks see this correctly through the view's port arcs, so the repair pads
the lane-to-hub paths, but the tree never aims at it.

Clock gates
~~~~~~~~~~~

The six gates (four on clk, two on hclk) had their nets listed with the root's in one call.
The builder took each gate's CLK pin as a plain sink at the registers' level and built the
gate's own tree separately, so the gate and its tree (four buffer levels) come on top of the
balanced arrival. At the tree stage:

=============================  =========  =========  ==========  =========  ==========
Branch (ns)                    Registers  Gate slow  Regs slow   Gate fast  Regs fast
=============================  =========  =========  ==========  =========  ==========
clk, ungated                   2,706                 2.273                  1.136
``u_core_config.u_copy_gate``  96         2.293      3.089       1.138      1.498
``u_detect.u_interval_gate``   160        2.237      2.939       1.123      1.434
``u_dispatch.u_config_gate``   96         2.262      2.971       1.121      1.441
``u_monitor.u_held_gate``      93         2.287      3.018       1.133      1.463
hclk, ungated                  157                   0.610                  0.294
``u_regs.u_held_gate``         96         0.610      1.383       0.297      0.646
``u_regs.u_snapshot_gate``     88         0.610      1.343       0.296      0.615
=============================  =========  =========  ==========  =========  ==========

The gate columns give the arrival at the gate's CLK pin.
The gated branches come 0.67 to 0.82 ns late at slow and 0.30 to 0.36 ns late at fast.
On the global routes of the same tree they read 0.26 to 0.39 ns late at fast. Hold is
tight only at the fast corner, so that is where it costs cells: every short path from an
ungated register into a gated branch is padded. One of them at the global route stage
(fast, early and late clock arrivals with the derates)::

    u_core_reset.second_stage/CLK       1.04   (clkbuf_leaf_51, ungated)
    hold9602/X (dlygate4sd3_1)    0.23  1.39
    hold9603/X (dlygate4sd3_1)    0.25  1.63
    u_core_config.code_hi[5]/RESET_B   1.85
    u_core_config.u_copy_gate.u_cell/GCLK  1.30   (after clkbuf_leaf_50, at the registers' level)
    u_core_config.code_hi[5]/CLK        1.62   (four levels behind the gate)
    slack (removal)                     +0.44

Fix
---

The top's tree stage (``flow/top/cts.tcl``) now does three things the 1.0 tree did not.

- The gated nets get their trees in a call of their own, before the root's. The root's
  call then sees each gate with the delay of the tree behind it and taps it early, about
  0.9 ns before the last register by the tree builder's count.
- Each lane gets a latency target from its own port registers. A session on the routed
  lane (``flow/top/lane_ports.tcl``, one for each corner) times the 83 port registers
  for a range of edges at clk, since a slower edge lengthens the lane's own tree
  (slow: 1.163 ns at a sharp edge, 1.220 ns at 0.1 ns, 1.300 ns at 0.3 ns). The top then
  takes, for each lane, the hub's link registers' mean arrival less the lane's pin arrival
  and that port figure at the pin's slew, and puts clock buffers at the clk pin, one at a
  time and sized for the smallest lead at the worse corner, until the lead is under
  0.03 ns or stops shrinking. The buffers are held with ``set_dont_touch`` and join the
  trunks' rule.
- The tree's bound is 0.10 ns, and the upper half of the tree gets the tree builder's
  rules (``TOP_CTS_ARGS``).

The lane latency step on the 1.0 placement (``lane_latency.rpt``):

========  ================  ================  ==============================
Lane      Lead before (ns)  Lead after (ns)   Buffers
          slow / fast       slow / fast
========  ================  ================  ==============================
u_lane0   +0.180 / +0.149   -0.041 / +0.053   sg13g2_buf_2, sg13g2_buf_16
u_lane1   +0.150 / +0.132   -0.025 / +0.063   sg13g2_buf_2
u_lane2   +0.086 / +0.064   -0.009 / +0.020   sg13g2_buf_16
u_lane3   +0.063 / +0.063   -0.031 / +0.019   sg13g2_buf_16
========  ================  ================  ==============================

A buffer adds about twice as much at slow as at fast, while the lead is nearly as large
at fast as at slow, so the step ends with the lanes a little late at slow and a little
early at fast. Delay cells scale worse still.

The flat report (``make flat-timing``) adds each gate's branch against the ungated
registers of its clock, and fails when any lane's mean link skew in either direction
exceeds 0.10 ns at either corner or a gated branch is off by more than 0.15 ns at fast.
``FLAT_SKEW_BAR`` and ``FLAT_GATED_BAR`` can tighten a bar for a trial, never loosen it.

Result
------

Both runs start from the same placement (``4_place.odb`` byte for byte) and were made
with ``make grt-top``, the 1.0 tree at 3e6d553 and the new one at dd99ed8.

========  ===========  ==============  ==============  ==============  ==============
Lane      Direction    1.0 slow        1.0 fast        C1 slow         C1 fast
========  ===========  ==============  ==============  ==============  ==============
u_lane0   hub to lane  -0.157          -0.099          +0.042          -0.046
u_lane0   lane to hub  +0.141          +0.096          -0.048          +0.045
u_lane1   hub to lane  -0.162          -0.109          +0.014          -0.039
u_lane1   lane to hub  +0.135          +0.112          -0.016          +0.091
u_lane2   hub to lane  -0.072          -0.100          -0.017          -0.042
u_lane2   lane to hub  +0.103          +0.101          +0.021          +0.045
u_lane3   hub to lane  -0.088          -0.098          -0.002          -0.031
u_lane3   lane to hub  +0.091          +0.095          -0.012          +0.044
========  ===========  ==============  ==============  ==============  ==============

The flat figures are the same at the tree and global route stages, as the repairs of the
global route stage leave the clock alone. The gated branches at fast, flat:

=============================  ========  ========
Branch, offset (ns)            1.0       C1
=============================  ========  ========
``u_core_config.u_copy_gate``  +0.361    -0.053
``u_detect.u_interval_gate``   +0.298    -0.018
``u_dispatch.u_config_gate``   +0.305    -0.044
``u_monitor.u_held_gate``      +0.327    -0.042
``u_regs.u_held_gate``         +0.352    +0.023
``u_regs.u_snapshot_gate``     +0.320    -0.001
=============================  ========  ========

Hold cells are those the hold repair names ``hold<N>``, counted by ``make hold-cells``
(the strip's east end is its last 520 um before lane 1, as run T15 counted it).

============================================  ===============  ===============
Figure                                        1.0              C1
============================================  ===============  ===============
Flat link skew, worst, slow / fast (ns)       0.162 / 0.112    0.048 / 0.091
Flat gated branch, worst at fast (ns)         0.361            0.053
Flat timing bars                              FAIL             pass
Tree stage, setup slow / hold fast (ns)       +0.688 / +0.100  +1.048 / +0.100
Global route, setup slow (ns)                 +0.941           +0.523
Global route, hold fast (ns)                  -0.138           -0.081
Hold cells, tree stage                        712              453
Hold cells, global route (all)                942              585
Strip under lane 0, tree / global route       413 / 472        172 / 200
of which its east end                         210 / 240        127 / 145
Corridor beside the lanes                     0 / 12           0 / 7
Hub                                           299 / 458        281 / 378
Router's overflow, total                      337              228
First route table (``grt_gcells.csv``)        663              323
After the repairs (``grt_gcells_final.csv``)  1,571            1,527
============================================  ===============  ===============

The flow's hold at fast is an input path in both runs (``rx_data[12]`` and ``rx_data[9]``
into ``u_dispatch.rx_data_q``), short of the flow's 0.2 ns input hold margin only, so
both keep more than 0.1 ns at sign-off's budget. The flow's worst setup at the global route
stage moved to ``u_lane3/scan_out[2]`` into ``scan_out[39]`` (+0.52 ns): the lanes are now
clocked about 0.15 ns later, and their scan outputs lose that against the output budget.
Their scan inputs gain it, ``scan_in[43]`` into lane 3 from +2.37 to +2.52 ns on the
placement estimate, so the gated trees no longer cost scan_in setup as in run T15. After
the repairs the overflow moved from TopMetal1 over the lanes (825 to 442 tracks) to
Metal2 and Metal4 in the corridors beside lanes 0 and 2 (150 to 253).

The bars fail on bad input: ``make flat-timing`` on the 1.0 netlists of both stages ends
with::

    flat timing: slow  link skew FAIL, worst 0.162 ns of 0.10
    flat timing: fast  link skew FAIL, worst 0.112 ns of 0.10
    flat timing: fast  gated branches FAIL, worst 0.361 ns of 0.15

and on C1's netlists with ``FLAT_SKEW_BAR=0.05`` with
``fast  link skew FAIL, worst 0.091 ns of 0.05``. ``FLAT_SKEW_BAR=0.20`` stops the run
with an error.

Routed top
~~~~~~~~~~

Both tops were then routed with the flow's ``route.tcl`` (the new one by ``make route-top``)
and timed flat on the flow's own extraction of each corner (``final_slow.spef``,
``final_fast.spef``) at both levels. Both routed clean (``route_drc.rpt`` and
``route_electrical.rpt`` empty).

=============================================  ======================  ======================
Routed figure                                  1.0                     C1
=============================================  ======================  ======================
Flow's routed setup slow / hold fast (ns)      +0.777 / +0.138         +0.552 / +0.129
Flat link skew, worst slow (ns)                0.304                   0.189
Flat link skew, worst fast (ns)                0.130                   0.050
Flat gated branch, worst at fast (ns)          0.371                   0.025
Hold cells after route                         1,355                   1,038
of them strip, its east end, hub               652, 354, 689           450, 272, 576
=============================================  ======================  ======================

On the routed top the new tree passes the fast bars with room but fails the slow skew bar
on the far lanes::

    flat timing: skew slow  u_lane2 hub to lane launch 2.482 ns ( 38) capture 2.308 ns ( 38) skew -0.174 ns
    flat timing: skew slow  u_lane3 hub to lane launch 2.507 ns ( 38) capture 2.318 ns ( 38) skew -0.189 ns
    flat timing: slow  link skew FAIL, worst 0.189 ns of 0.10

Lanes 0 and 1 stay within 0.08 ns. Against the placement estimate of the same routed
database, the extraction puts the hub's registers 0.12 ns later at slow (2.436 against
2.315 ns) and 0.10 ns earlier at fast, while the pins of lanes 2 and 3 move by 0.01 ns at
slow. This fits the corners' capacitance scaling of the extraction (12% up at slow, 12% down at
fast), which the estimate leaves out and which weighs most on the hub's leaf nets, and
long trunks that are faster routed than estimated. It was not traced further. The 1.0 top shows the same pattern, its far lanes 0.30 ns early at
slow routed against 0.07 to 0.09 ns on the estimate.

Trials not kept, all on the 1.0 placement:

=====================================================  =========================================
Trial                                                  Outcome
=====================================================  =========================================
Gated trees first, no lane latency, bound 0.15 ns      global route setup -0.05 ns on
                                                       ``lane_down_data[100]`` into lane 3
Lane pins given ``set_clock_latency`` 0.18 ns, built   lanes moved 0.32 ns for the 0.18 asked,
as skew by the tree builder                            gated branches still late
Lane buffers down to sg13g2_buf_1, sharp-edge port     flat slow skew +0.11 ns on lanes 0 and 1,
latency                                                whose weak edge the figure missed
No rules on the tree (``-apply_ndr none``)             global route stage added 501 hold cells,
                                                       setup +0.05 ns
Lane latency timed on a global route at the tree       lanes 2 and 3 read 0.03 ns then, 0.12 to
stage                                                  0.14 ns on the next route; flat 0.128 FAIL
=====================================================  =========================================

Failed and unchecked
--------------------

- The slow skew bar fails on the routed top: lanes 2 and 3 lead by 0.17 and 0.19 ns on the
  flow's extraction (1.0: 0.30 ns). The lane latency step times the trunks on placement
  estimates without the corners' capacitance scaling, so it does not see this. It stands
  as a miss, and sign-off's own extraction was not read.
- The lanes' link skew holds on the placement estimates that the flat report uses at the
  tree and global route stages. Timed on a fresh global route of the global route stage's database, the lanes'
  leads read -0.11 to +0.10 ns at slow and -0.06 to +0.13 ns at fast (lane 1 at fast over
  the bar), against +0.13 to +0.25 and +0.08 to +0.22 ns for the 1.0 top. The trunks' global
  routes move by about 0.1 ns from one route to the next, which is why the trial above was
  dropped.
- Setup at the global route stage fell from +0.941 to +0.523 ns. Hold cells fell in the
  strip and the hub, but the overflow after the repairs fell only from 1,571 to 1,527
  tracks and moved into the corridors.
- The ungated clk registers still spread widely on global routes (2.51 to 3.03 ns at slow
  against 2.27 to 2.36 ns on the estimate). Long branches in the corridor beside the lanes
  detour there. It was not traced further.
- The lanes' own clock gates are not in the gated figure, which covers the top's tree only.
- The sign-off command and the ECO of release 1.1 were not run on the new tree. The route
  stage adds about 450 hold cells in both runs, which this change does not reach.
