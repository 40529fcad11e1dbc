P7: the lanes' clock latency sized on extracted wires
=====================================================

Run R5 failed one project check: flat timing's link skew at the slow corner, lane 0's port
registers launching 0.114 ns after the hub's link registers (bar 0.10 ns). The lane latency
step of the tree stage had sized a buf_2 at lane 0's clk pin on placement estimates, and
reported a lead of -0.039 ns at slow and +0.082 ns at fast after it. This run finds why the
estimates missed and moves the correction to the routed top. All figures are of working
builds at 4 layout threads; the kept layout is that of commit 75a8614.

Where the estimates miss
------------------------

The routed top of the working build at 785f33f was timed twice in one session, once on
placement estimates and once on the route stage's extraction (both corners), with the
lane latency step's own procedures. Lead is the hub's mean link-register arrival less the
lane's clk pin arrival and its port registers' arrival behind the pin; positive means the
lane's port registers are early.

=======  ===============================  ===============================
Lane     Estimates, slow / fast (ns)      Extraction, slow / fast (ns)
=======  ===============================  ===============================
u_lane0  -0.090 / +0.039                  -0.091 / -0.049
u_lane1  -0.032 / +0.044                  -0.040 / -0.047
u_lane2  -0.080 / +0.046                  -0.077 / -0.035
u_lane3  -0.032 / +0.030                  +0.001 / -0.024
=======  ===============================  ===============================

At the slow corner the two agree within 0.01 ns on lanes 0 to 2. At the fast corner the
estimates put the hub's link registers at 1.117 ns against 0.959 ns extracted, and lane 0's
clk pin at 0.550 ns against 0.480 ns. The root buffer's net carries 0.144 pF on estimates
at the fast corner against 0.124 pF extracted there. The platform's wire values carry no
corner scaling, where extraction scales the capacitance by 1.12 at slow and 0.88 at fast;
on this top the estimates come out near the slow corner's extraction (hub link registers
2.318 ns estimated, 2.316 ns extracted at slow) and so too heavy at the fast one. A second shift
came after the tree stage: lane 0's lead at slow moved from -0.039 ns at the tree stage to
-0.090 ns routed, as the repairs, hold cells and routes moved the hub's registers.

On the extracted wires, each lane's buffer was sized in turn (the other lanes kept):

=======  ======  ======  ======  ======  ======  (lead slow / fast, ns)
Lane     buf_1   buf_2   buf_4   buf_8   buf_16
=======  ======  ======  ======  ======  ======
u_lane0  -0.165  -0.091  -0.072  -0.020  -0.012  slow
         -0.076  -0.049  -0.044  -0.026  -0.024  fast
u_lane1  -0.173  -0.104  -0.089  -0.040  -0.033  slow
         -0.093  -0.068  -0.065  -0.047  -0.046  fast
u_lane2  -0.483  -0.271  -0.177  -0.077  -0.045  slow
         -0.167  -0.098  -0.068  -0.035  -0.027  fast
u_lane3  -0.428  -0.220  -0.127  -0.030  +0.001  slow
         -0.160  -0.093  -0.064  -0.031  -0.024  fast
=======  ======  ======  ======  ======  ======

Even the strongest buffer leaves lanes 0 to 2 late at both corners.

Trials
------

P7a, kept in part. The tree stage sets the fast corner's wire capacitance to 0.88 / 1.12 of
the platform's values for its lane step, and the route stage, after the first clean detailed route, sizes each
lane's buffer again on the extracted wires and routes the changed nets again. The tree
stage then gave lane 3 no buffer (+0.021 / +0.034 ns on estimates), and routed lane 3 led
by +0.092 ns at slow with nothing for the route stage to size.

P7b, kept in part. Every lane gets one buffer at the tree stage, so that the route stage
has one to size. Route-stage leads on the final extraction -0.060 / -0.044 (lane 0),
-0.047 / -0.053, -0.047 / -0.033, -0.009 / -0.031 ns. Flat timing on the flow's
extraction: slow skew 0.074 ns, fast 0.055 ns. On sign-off's extraction (the sign-off
command's parasitics check on this top, the lane's from run R5): slow 0.099 ns (lane 0,
lane to hub), fast 0.068 ns. Sign-off's extraction put the hub's link registers 0.054 ns
earlier at slow than the flow's, the lanes' port registers only 0.026 ns earlier. Compared
net by net, sign-off's top SPEF at slow holds 0.926 of the flow's capacitance on clock nets
(median over the clock nets of 5 fF or more; trunks 0.84, leaves 0.92; on the layout of R6, 664 such nets, median 0.926) and 0.973 on signal nets. A fresh
extraction of the same routed database in a new session gave the flow's figures (ratio
1.000), so the difference is not the route session's. Timing the top on sign-off's
parasitics with the lane on the flow's moved the skews by under 0.005 ns: the top's
extraction makes the difference.

P7c, not kept as written. The buffers of lanes 0 to 2 removed by hand in the route stage,
lane 3's kept: route-stage leads +0.065 / +0.008, +0.050 / -0.009, +0.053 / +0.013,
-0.009 / -0.031 ns on the flow's extraction; flat timing on sign-off's extraction slow
0.066 ns (lane 3, lane to hub), fast 0.051 ns.

P7, kept (75a8614). The route stage sizes each buffer to bring the leads nearest a target
of +0.03 ns at slow and 0 at fast, and removes a lane's single buffer where the leads
without it, taken as the leads with it plus the buffer's delay from its input to the clk
pin, come nearer. The target at slow is the offset that P7b measured between the two
extractions. The stage chose P7c's layout (the same final DEF, md5 4ac3befe):

=======  ==================  ==================  ==================  =========================
Lane     before (ns)         sized (ns)          without, predicted  buffers
=======  ==================  ==================  ==================  =========================
u_lane0  -0.089 / -0.055     -0.029 / -0.035     +0.071 / +0.010     buf_4 to buf_16, removed
u_lane1  -0.047 / -0.053     -0.047 / -0.053     +0.053 / -0.008     buf_16, removed
u_lane2  -0.047 / -0.033     -0.047 / -0.033     +0.073 / +0.021     buf_16, removed
u_lane3  -0.009 / -0.031     -0.009 / -0.031     +0.108 / +0.022     buf_16 kept
=======  ==================  ==================  ==================  =========================

The predictions of the leads without a buffer came within 0.02 ns of the final extraction
(lane 2's +0.073 ns at slow became +0.053 ns). Flat timing on sign-off's extraction of this
top: link skew slow 0.066 ns, fast 0.051 ns (bar 0.10), gated branches 0.049 ns at fast
(bar 0.15), setup +0.406 ns and hold +0.034 ns in both modes. Route stage: setup slow
+0.902 ns, hold fast +0.124 ns; the full global route ends with 4 tracks over (Metal4 1,
Metal5 3, all in or beside the corridor beside lane 0), against 2 in run R5; the detailed
route is clean.

What this leaves
----------------

- The tree stage's scaling is not confined to the fast corner. On the P7 build, timed on
  estimates in one session, the hub's link registers of lane 0 stood at 1.117 ns (fast) and
  2.316 ns (slow); with the wire values set for the fast corner only they moved to 1.043 and
  2.259 ns; setting the slow corner's values back afterwards changed neither, and the
  platform's values set again without a corner restored both. Values set for the slow
  corner alone moved both corners as well (1.045 and 2.254 ns). So the lane step's
  estimates are light at both corners, and the route stage's sizing on extracted wires is
  what sets the leads. The tree stage's comment and the specification say so since
  this check; the layout did not change (final DEF md5 4ac3befe again).

- The slow target of +0.03 ns is a correlation offset measured on this top. A later change
  to the tree or the trunks should measure it again; the record runs give both extractions'
  skews.
- The route stage can size or remove a buffer but not add one; a lane left without a
  buffer at the tree stage is not corrected (P7a), which is why every lane gets one there.
- Why sign-off's extraction gives clock nets less capacitance than the flow's was not
  found.
