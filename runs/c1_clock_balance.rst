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
1.35 ns behind each pin, the view's figure at the pin's edge. The port registers then stand
about 0.15 ns ahead of the hub's link registers at slow and 0.10 ns at fast. The flat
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
